#!/bin/sh
# Equivalence of a placed netlist with its RTL
#
# Usage: tools/equivalence.sh TOP NETLIST STAGES FOLDER SOURCES..
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan outputs come off both sides, and scan_en is held at 0.
set -e
top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
mkdir -p "$4"
folder=$(realpath "$4")
shift 4

platform=$FLOW_HOME/platforms/asap7
libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $platform/lib/NLDM/fakeram_256x64.lib"

rm -rf "$folder/in"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

echo "equivalence: reference of $top from the RTL"
lib_words=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
gatesyn ref --top "$top" $lib_words --remove-port scan_out -o "$folder/in/reference.v" \
    --findings "$folder/findings.txt" "$@" > "$folder/reference.log" 2>&1

echo "equivalence: netlist copy without scan outputs"
sed -e '/^ *scan_out,$/d' -e 's/^ *scan_out);$/);/' -e '/^ *output \[[0-9]*:0\] scan_out;$/d' \
    -e '/^ *assign scan_out\[/d' "$netlist" > "$folder/in/netlist.v"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: report.json
JOB

echo "equivalence: eqcheck in $folder"
cd "$folder"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
echo "equivalence: eqcheck exit $status"
exit $status
