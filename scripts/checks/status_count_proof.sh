#!/bin/bash
# ============================================================================
# status_count_proof.sh : proves that lyr_in's two-byte status counters count
# as plain 16-bit counters, by property-directed reachability on a miter
# ============================================================================
# Usage: status_count_proof.sh OUT_DIR [FAULT]
# FAULT=flag_idle plants a wrong carry flag (8'hFE for 8'hFF in the idle
# arm) in a copy of the RTL, to see the proof fail. (A fault in the other
# arm, 8'hFD for 8'hFE, is masked: installs never come in consecutive
# cycles, so the idle arm sets the flag again before it is used.) Exit 0 only on "Property proved";
# a counterexample, an undecided proof, a missing tool or any other output
# fails.
set -euo pipefail
out=${1:?usage: status_count_proof.sh OUT_DIR [FAULT]}
fault=${2:-}
mkdir -p "$out"
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="$root/rtl/top/lyr_in.sv"
if [ "$fault" = flag_idle ]; then
  sed "s/: (slots_installed\[7:0\] == 8'hFF)/: (slots_installed[7:0] == 8'hFE)/" "$rtl" > "$out/lyr_in_fault.sv"
  cmp -s "$rtl" "$out/lyr_in_fault.sv" && { echo "CHECK FAIL status_count: fault not planted"; exit 1; }
  rtl="$out/lyr_in_fault.sv"
elif [ -n "$fault" ]; then
  echo "CHECK FAIL status_count: unknown fault $fault"; exit 1
fi
# Every other source of the top, for the modules that lyr_in instantiates
others=$(ls "$root"/rtl/common/*.sv "$root"/rtl/top/*.sv | grep -v "/lyr_in.sv$" | tr "\n" " ")
command -v yosys >/dev/null && command -v yosys-abc >/dev/null || { echo "CHECK FAIL status_count: yosys or yosys-abc missing"; exit 1; }

yosys -q -l "$out/yosys.log" -p "
  read_slang $root/rtl/bf_pkg.sv $root/tests/formal/icg_cut.sv $others $rtl $root/tests/formal/status_count_miter.sv --top status_count_miter
  hierarchy -top status_count_miter
  cutpoint -blackbox
  prep -top status_count_miter
  flatten
  memory_map
  opt -fast
  async2sync
  techmap
  opt -fast
  dffunmap
  setundef -undriven -anyseq
  setundef -zero -init
  aigmap
  write_aiger -zinit -map $out/miter.map $out/miter.aig
" || { echo "CHECK FAIL status_count: yosys failed, see $out/yosys.log"; exit 1; }

timeout 600 yosys-abc -c "read_aiger $out/miter.aig; fold; strash; pdr -T 500" > "$out/pdr.log" 2>&1 || true
cat "$out/pdr.log"
if grep -q "Property proved" "$out/pdr.log"; then
  echo "CHECK PASS status_count: the counts equal a plain 16-bit counter's in every cycle from a start of zeros"
  exit 0
fi
echo "CHECK FAIL status_count: no proof, see $out/pdr.log"
exit 1
