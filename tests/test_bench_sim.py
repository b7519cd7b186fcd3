import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_unknown_test_fails(tmp_path):
    result = subprocess.run([sys.executable, "tools/bench_sim.py", "--out", str(tmp_path), "--run", "+test=nonexistent"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL test=nonexistent" in result.stdout
