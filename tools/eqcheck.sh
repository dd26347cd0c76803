#!/bin/sh
# eqcheck.sh FILELIST NETLIST HINTS OUTDIR THREADS
set -eu
file_list=$1
netlist=$2
hints=$3
out_dir=$4
threads=$5

# the same views as synthesis and layout: the platform's cells and the kit's memories
platform=$FLOW_HOME/platforms/ihp-sg13g2
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for name in 256x16 256x32 256x64 64x64 512x64; do
    libs="$libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${name}_c2_bm_bist_slow_1p08V_125C.lib"
done

# eqcheck refuses paths through a link and inputs in its own folder
rm -rf "$out_dir"
mkdir -p "$out_dir/in"
work=$(realpath "$out_dir")
list_dir=$(dirname "$file_list")
sources=$(grep -v '^\s*\(#\|//\|$\)' "$file_list" | while read -r source; do
    if [ -e "$source" ]; then echo "$source"; else echo "$list_dir/$source"; fi
done)

lib_args=""
job_libs=""
for lib in $libs; do
    cp "$lib" "$work/in/"
    lib_args="$lib_args --lib $lib"
    job_libs="$job_libs'in/$(basename "$lib")', "
done
cp -r "$hints" "$work/in/hints"

# The scan outputs are tied low in the RTL and driven by the chains in the layout, so neither side
# keeps them.
# the configuration's macros, NAME=VALUE words in PROOF_DEFINES
define_args=""
for define in ${PROOF_DEFINES:-}; do
    define_args="$define_args -D $define"
done
gatesyn ref --top pilotfish $lib_args --remove-port scan_out --threads "$threads" $define_args \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources
python3 "$(dirname "$0")/drop_port.py" scan_out "$netlist" "$work/in/net.v"

# An x of the RTL may take any value only where the reference says the RTL leaves one open.
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
needs=$(sed -n 's/^# the job needs \(.*\)$/\1/p' "$work/in/hints/hints.lec")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pilotfish'
verilog_design2_top: 'pilotfish'
liberty_files: [${job_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
hints: ['in/hints']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "$needs" | while read -r line; do
    if [ -n "$line" ]; then echo "$line" >> "$work/job.yaml"; fi
done

cd "$work"
eqcheck --config job.yaml
