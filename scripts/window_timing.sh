#!/bin/bash
# Maps the window table alone at the slow corner and times its lookup path.
# Usage: scripts/window_timing.sh OUT_DIR [WINDOW_TABLE_SV]
set -euo pipefail

out=$(realpath -m "$1")
root=$(realpath "$(dirname "$0")/..")
unit=$(realpath "${2:-$root/rtl/window_table.sv}")
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# LIBRARIES
for group in SIMPLE AO OA INVBUF; do
  gunzip -c "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > "$out/lib/$group.lib"
done
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/lib/SEQ.lib"
cells="-liberty $out/lib/SIMPLE.lib -liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/INVBUF.lib"

# Both lookups on one address, as the top connects them
gate_port=""
if grep -q test_enable "$unit"; then
  gate_port=".test_enable,"
fi
cat > "$out/window_tied.sv" <<EOF
module window_tied (
  input  logic clk, reset, test_enable, affected_busy, sweep_done, req_toggle, req_write,
  input  logic [43:20] lookup_addr,
  input  logic [7:0] error_event,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic store_hit, store_writable, own_hit, own_writable, commit_hold, ack_toggle, ack_error, core_active,
  output logic [3:0] store_index, own_index,
  output logic [7:0] epoch,
  output logic [15:0] affected,
  output logic [31:0] ack_rdata
);
  window_table u_windows (
    .clk, .reset, $gate_port .store_lookup_addr(lookup_addr), .store_window_hit(store_hit),
    .store_window_writable(store_writable), .store_window_index(store_index), .own_lookup_addr(lookup_addr),
    .own_window_hit(own_hit), .own_window_writable(own_writable), .own_window_index(own_index), .window_epoch(epoch),
    .commit_hold, .affected_windows(affected), .affected_busy, .error_event, .sweep_done, .apb_req_toggle(req_toggle),
    .apb_req_write(req_write), .apb_req_addr(req_addr), .apb_req_wdata(req_wdata), .apb_ack_toggle(ack_toggle),
    .apb_ack_rdata(ack_rdata), .apb_ack_error(ack_error), .core_active);
endmodule
EOF

# SYNTHESIS
for top in window_table window_tied; do
  cat > "$out/$top.ys" <<EOF
read_liberty -lib $out/lib/SEQ.lib
read_slang $root/rtl/sector_agent_pkg.sv $root/rtl/sync_cell.sv $root/rtl/clock_gate.sv $unit $out/window_tied.sv --top $top
synth -top $top -flatten
dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $out/lib/SEQ.lib
abc -D 1100 $cells
opt_clean
stat $cells -liberty $out/lib/SEQ.lib
write_verilog -noattr $out/$top.v
EOF
  TMPDIR=/tmp TERM=xterm yosys -q -l "$out/$top.log" "$out/$top.ys" > /dev/null
done

# LOOKUP TIMING
cat > "$out/sta.tcl" <<EOF
foreach lib [glob $out/lib/*.lib] { read_liberty \$lib }
read_verilog $out/window_table.v
link_design window_table
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {store_lookup_addr* own_lookup_addr*}]
set_input_transition 20 [all_inputs]
set_load 2 [all_outputs]
report_checks -path_delay max -from [get_ports {store_lookup_addr* own_lookup_addr*}] -fields {fanout} -digits 1
EOF
sta -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

# SUMMARY
# A missing figure ends the run with an error rather than a blank line
figure() {
  local value
  value=$(eval "$2") || true
  [ -n "$value" ] || { echo "window_timing: no $1 in the reports" >&2; exit 1; }
  printf '%-28s %s\n' "$1" "$value"
}
figure "cells" "awk '/ cells\$/ {count = \$1} END {print count}' $out/window_table.log"
figure "flip-flops" "grep -m1 -E '^ +[0-9]+ +[0-9.]+ +DFFHQx4_ASAP7_75t_R' $out/window_table.log | awk '{print \$1}'"
figure "clock gates" "grep -m1 -E '^ +[0-9]+ +[0-9.]+ +ICGx1_ASAP7_75t_R' $out/window_table.log | awk '{print \$1}' || echo 0"
figure "cells, lookups tied" "awk '/ cells\$/ {count = \$1} END {print count}' $out/window_tied.log"
figure "lookup arrival (ps)" "awk '/data arrival time/ {print \$1; exit}' $out/sta.log"
figure "lookup setup (ps)" "awk '/library setup time/ {print -\$1; exit}' $out/sta.log"
figure "lookup cells on path" "sed -n '/^Startpoint/,/data arrival time/p' $out/sta.log | grep -c '/Y (.*_ASAP7_75t_R)'"
