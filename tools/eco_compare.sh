#!/usr/bin/env bash
# eco_compare.sh NEW_NETLIST NETLIST FOLDER: eqcheck of NETLIST against the new netlist, register by
# register, with scan held off and the scan outputs, which only the chains drive, taken off both. The
# libraries and the RTL for the partition's box come in ECO_EQ_LIBS and ECO_RTL. Exit 0 equivalent,
# 1 different, 2 no answer or no run.
new=$1
netlist=$2
work=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work" && mkdir -p "$work/in" || exit 2
python3 "$root/flow/scripts/eco_patch.py" --drop-port scan_out "$new" "$work/in/golden.v" || exit 2
python3 "$root/flow/scripts/eco_patch.py" --drop-port scan_out "$netlist" "$work/in/candidate.v" || exit 2
cd "$work" || exit 2
libs=()
for lib in $ECO_EQ_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top ampdu_top "${libs[@]}" --blackbox ampdu_link -o "$work/in/ref.v" $ECO_RTL > ref.log 2>&1 \
  || { tail -20 ref.log; exit 2; }
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/ref.v.boxes']"
  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ampdu_top'"
  echo "verilog_design2_top: 'ampdu_top'"
  echo "liberty_files:"
  printf "  - '%s'\n" $ECO_EQ_LIBS
  echo "registers: paired"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "threads: ${EQ_THREADS:-4}"
  echo "budget_wall_s: ${EQ_WALL_S:-900}"
  echo "max_reported_differences: 100"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h 'Verdict' run.log | cut -c1-300
case $status in
  0) exit 0 ;;
  1) grep -h 'differ, with' run.log | cut -c1-300; exit 1 ;;
  *) tail -5 run.log; exit 2 ;;
esac
