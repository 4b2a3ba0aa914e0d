#!/bin/sh
# Proves the synthesized netlist equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh OUT_DIR NETLIST STAGES_DIR LANES RTL_FILES...
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder of OUT_DIR with its inputs copied into in/ below it. Only its exit 0 passes.
set -eu
out=$1
netlist=$2
stages=$3
lanes=$4
shift 4
platform=$FLOW_HOME/platforms/ihp-sg13g2

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/eqcheck.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Reference: the RTL as word-level cells, pads and memories as boxes, unread pads kept as synthesis keeps them
gatesyn ref --top timpani -G "LANES=$lanes" --all-boxes \
  --lib "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lib "$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
  --lib "$platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib" \
  --lib "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Job: every clock listed, scan shift off, and no pulse rule across the three clocks
# Registers are free (mode replace): register by register, the unread and constant bits that
# synthesis drops leave their RTL twins without a partner.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'timpani'
verilog_design2_top: 'timpani'
liberty_files:
  - '$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib'
  - '$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib'
  - '$platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib'
  - '$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib'
clock: ['clk', 'in_clk', 'spi_sclk']
constants: {scan_en: 0}
control_rule: off
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'eqcheck.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
