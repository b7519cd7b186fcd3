import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "flow" / "checks" / "lef_compare.py"

BLOCK = """VERSION 5.8 ;
MACRO kvc_bank
  CLASS BLOCK ;
  SIZE 154.224 BY 112.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.124 0.288 56.156 ;
    END
  END clk
  PIN err_fill
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.876 0.288 2.908 ;
    END
  END err_fill
END kvc_bank
"""


def run(tmp_path, new_text):
    released = tmp_path / "released.lef"
    new = tmp_path / "new.lef"
    released.write_text(BLOCK)
    new.write_text(new_text)
    return subprocess.run([sys.executable, str(CHECK), "--released", str(released), "--new", str(new),
                           "--macro", "kvc_bank"], capture_output=True, text=True)


def test_equal_passes(tmp_path):
    result = run(tmp_path, BLOCK)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS kvc_bank" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run(tmp_path, BLOCK.replace("0 2.876 0.288 2.908", "0 3.876 0.288 3.908"))
    assert result.returncode == 1
    assert "pin err_fill" in result.stdout


def test_other_layer_fails(tmp_path):
    result = run(tmp_path, BLOCK.replace("LAYER M6 ;\n        RECT  0 56.124", "LAYER M4 ;\n        RECT  0 56.124"))
    assert result.returncode == 1


def test_resized_block_fails(tmp_path):
    result = run(tmp_path, BLOCK.replace("SIZE 154.224", "SIZE 160.0"))
    assert result.returncode == 1
    assert "size" in result.stdout


def test_missing_pin_fails(tmp_path):
    result = run(tmp_path, BLOCK.replace("  PIN clk", "  PIN clock").replace("END clk", "END clock"))
    assert result.returncode == 1


def test_unreadable_input_fails(tmp_path):
    result = run(tmp_path, "VERSION 5.8 ;\n")
    assert result.returncode != 0
    assert "no macro" in result.stderr
