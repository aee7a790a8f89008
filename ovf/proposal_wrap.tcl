# RTL OF THE REFILL UNIT
# The window and the reader become cut points, so their outputs, overflow_event among them, are free
set rtl_dir $::env(WRAP_RTL_DIR)
set packages [glob $rtl_dir/*_pkg.sv]
set modules [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] *_pkg.sv]]
yosys read_slang {*}$packages {*}$modules --top rpe_refill --allow-use-before-declare \
  --blackboxed-module rpe_window --blackboxed-module rpe_axi_reader
yosys hierarchy -top rpe_refill
yosys cutpoint -blackbox
yosys proc
yosys flatten
yosys opt_clean

# PROOF
# From any state with both counters at 0xFFFF, one retirement and one overflow must take
# PROPOSALS to 0 and leave OVERFLOWS at 0xFFFF
yosys sat -seq 2 -set-at 1 rst_n 1 -set-at 1 proposal_retired 1 -set-at 1 overflow_event 1 \
  -set-init proposals 16'hffff -set-init overflows 16'hffff \
  -prove proposals 16'h0000 -prove overflows 16'hffff -prove-skip 1 \
  -show proposals,overflows -verify
