#!/bin/sh
# ============================================================================
# reset_x_check.sh : four-state reset simulation of dcmp_top in Icarus
# ============================================================================

# Usage: scripts/reset_x_check.sh [RTL folder]
set -eu
cd "$(dirname "$0")/.."

RTL=${1:-rtl}
OUT=build/reset_x
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
mkdir -p "$OUT"
rm -f "$OUT/dcmp_top_flat.v" "$OUT/reset_x.vvp" "$OUT/reset_x.log"

# Elaborate in Yosys
# Icarus cannot parse parts of the RTL, so Yosys elaborates it into one flat
# module of processes and plain cells. Every register keeps its reset, and an
# X select now spreads to the mux output, which only makes the check stricter.
# Assertions are left out, because read_slang rejects some of their system
# functions, and the Verilator bench evaluates them.
SOURCES="$RTL/dcmp_pkg.sv $(ls "$RTL"/*.sv | grep -v '/dcmp_pkg.sv$' | tr '\n' ' ')"
yosys -q -l "$OUT/yosys.log" -p "
  read_liberty -lib $CELLS/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_verilog -lib -DFUNCTIONAL $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  read_slang --ignore-assertions $SOURCES --top dcmp_top
  hierarchy -check -top dcmp_top
  proc
  flatten
  bwmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $OUT/dcmp_top_flat.v
"

# Simulate with the kit's SRAM and cell models
# The cell models' timing checks draw "sorry: ifnone" notes from Icarus, which
# stay in the log.
iverilog -g2012 -DFUNCTIONAL -o "$OUT/reset_x.vvp" -s dcmp_reset_x_tb \
  "$OUT/dcmp_top_flat.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$CELLS/verilog/sg13g2_stdcell.v" \
  "$CELLS/verilog/sg13g2_udp.v" \
  tb/dcmp_reset_x_tb.sv > "$OUT/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$OUT/compile.log"; exit 1; }

# vvp exits non-zero on $fatal, and the verdict line is checked as well
vvp -n "$OUT/reset_x.vvp" > "$OUT/reset_x.log" 2>&1 || true
cat "$OUT/reset_x.log"
grep -q '^PASS' "$OUT/reset_x.log"
