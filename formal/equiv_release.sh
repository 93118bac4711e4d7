#!/usr/bin/env bash
# Sequential equivalence of the block's RTL against a released commit's RTL, with the matching queue's
# flush input held at 0 in both designs, the SRAMs as black boxes and registers matched by name (Yosys
# equiv_make and equiv_simple). equiv_simple proves each register's next state and each output equal, given
# equal matched registers and inputs, which with equal reset values is an induction over every cycle.
# equiv_induct is not used: its SAT model stops on the SRAM black boxes.
# Release 3.0 retires entries expired by age ahead of flushed ones, which only a flush can show. With the
# flush held at 0 the queue's flushed marks keep their reset value, which opt_dff -sat proves before it ties
# them off, and the register file's flush pulse, read by the queue alone, drops out of the comparison.
# The output FIFO stages records differently from release 2.0, so it is a black box in both designs and
# only its inputs are compared. The AXI slave's ready and valid ports take a port reset, asserting
# with the pin, at their D inputs, and its valid ports are copies of internal valid registers. In the
# design under test the port reset is held inactive, so the AXI reset is compared through the timed
# reset alone, and opt_merge merges each valid copy with its register, which keeps the name that
# release 2.0's register has. The directed AXI reset tests cover the port reset.
# Usage: equiv_release.sh ROOT COMMIT RTL_DIR WORK
# RTL_DIR holds the design.json files under test (normally ROOT). Exit 0 only when every equivalence
# cell is proven, 1 when some are unproven, 2 on any other failure.
set -euo pipefail
root=$1
commit=$2
rtl_dir=$3
work=$4

rm -rf "$work"
mkdir -p "$work/reference"
git -C "$root" archive "$commit" rtl design.json | tar -x -C "$work/reference"

sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=""
for master in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  libs="$libs $sram_lib/${master}_typ_1p20V_25C.lib"
done
files() {
  python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$1" "$2"
}
reference_files=$(files "$work/reference/design.json" "$work/reference")
test_files=$(files "$root/design.json" "$rtl_dir")

cat > "$work/equiv.ys" <<SCRIPT
read_liberty -lib $libs
read_slang --top scatter_fusion --blackboxed-module output_fifo $reference_files
hierarchy -top scatter_fusion
proc
flatten
cd scatter_fusion
connect -nomap -set u_match_queue.flush 1'b0
cd ..
opt_clean
rename scatter_fusion gold
design -stash gold
read_liberty -lib $libs
read_slang --top scatter_fusion --blackboxed-module output_fifo $test_files
hierarchy -top scatter_fusion
proc
flatten
cd scatter_fusion
connect -nomap -set u_match_queue.flush 1'b0
connect -nomap -set axi_port_reset_n 1'b1
opt_expr
opt_merge
opt_dff -sat w:u_match_queue.flushed %ci1
cd ..
opt_clean
rename scatter_fusion gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_liberty -lib $libs
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status -assert
SCRIPT

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
  && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  grep -E "Of those cells" "$work/equiv.log" | tail -1
  echo "EQUIVALENT to $commit"
  exit 0
fi
if grep -qE "^ERROR: Found [0-9]+ unproven \\\$equiv cells in 'equiv_status -assert'" "$work/equiv.log"; then
  grep -E "Of those cells|^ERROR" "$work/equiv.log" | tail -2
  echo "NOT EQUIVALENT to $commit, log $work/equiv.log"
  exit 1
fi
grep -E "ERROR" "$work/equiv.log" | tail -3 || true
echo "equivalence run failed, log $work/equiv.log"
exit 2
