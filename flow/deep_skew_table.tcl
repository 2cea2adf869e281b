# Scheduled clock offsets, stated at the slow corner in ps against the clock's nominal latency
# (negative is early). A row: clock, pattern of sink instances (or master:NAME for every instance of a macro),
# offset, reason. Port registers carry none. The routed tree is held to each row within 15 ps.
set skew_table {
  {clk_core master:fakeram_256x64 -100
    "Buffer reads: the 218 ps access and the wire to the arbiter and the tl_rx registers need more than the rest of the cycle; also eases hold into the SRAM pins."}
  {clk_core master:fakeram7_64x28 -100
    "Index reads feed the replay-start register and the tl_rx framing in the next cycle; clocked with the buffer SRAMs beside them."}
}
