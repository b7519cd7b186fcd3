#!/usr/bin/env bash
set -euo pipefail

out=$(realpath -m "$1")
stages=$2
netlist=$3
shift 3
here=$(dirname "$(realpath "$0")")
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=(
  "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$lib_dir/fakeram_256x128.lib"
)

rm -rf "$out/in"
mkdir -p "$out/in"
cp -r "$stages" "$out/in/stages"

# reference from the RTL, without the scan outputs that only the layout drives
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top kvc_bank "${lib_args[@]}" --remove-port scan_out --findings "$out/in/ref.findings" \
  -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1

# the placed netlist, its scan outputs turned into wires
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
head, _, rest = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest)
open(sys.argv[2], "w").write(head + ";" + rest)
PY

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|[${lib_list%, }]|" "$here/kvc_bank.yaml" > "$out/kvc_bank.yaml"
