# SPARE CELLS OF THE POWER RECOVERY LEVEL
# The groups of the grade, and a core-clock register group beside the refill unit's counters.
# The overflow report had to build its 16-bit snapshot of PROPOSALS from the ring group's
# flip-flops, so it crossed into ring_clk. The refill group holds a 16-bit register with its
# parity bit and one event flag (18 flip-flops), two clock gates for its load enables, an AO22
# and an XOR for every other bit, and a few plain gates.
set spare_groups {
  probe0  {^u_probe\.g_lane\\?\[0\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  probe1  {^u_probe\.g_lane\\?\[1\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  probe2  {^u_probe\.g_lane\\?\[2\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  probe3  {^u_probe\.g_lane\\?\[3\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  salt    {^u_probe\.}                      clk      {SDFHx1_ASAP7_75t_R 16 ICGx1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
  window  {^u_refill\.u_window\.}           clk      {XOR2x1_ASAP7_75t_R 32 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
  refill  {^u_refill\.(proposals|overflows|drops|bad_keys|axi_errors)} clk {SDFHx1_ASAP7_75t_R 18 ICGx1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 8 XOR2x1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
  ring    {^u_ring\.}                       ring_clk {SDFHx1_ASAP7_75t_R 32 ICGx1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 16 AO22x1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 6 NOR2x1_ASAP7_75t_R 6 INVx1_ASAP7_75t_R 6}
  config  {^u_cfg\.core_config}             clk      {SDFHx1_ASAP7_75t_R 16 XOR2x1_ASAP7_75t_R 16 NOR2x1_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 6 INVx1_ASAP7_75t_R 4}
}
