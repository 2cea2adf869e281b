# Scheduled clock offsets of release 2.0, stated at the slow corner in ps against the clock's nominal latency
# (negative is early). A row: clock, pattern of sink instances (or master:NAME for every instance of a macro),
# offset, reason. Port registers carry none. The routed tree is held to each row within 15 ps. The figures in the
# reasons are from the derivative's first routed layout on this outline (run 037).
set skew_table {
  {clk_core master:fakeram_256x64 -100
    "Hold into the SRAM pins: the write data and addresses come from registers beside the pins, and at the fast corner they keep 30 ps of hold with the early clock, about -25 ps without, which would need hold buffers in the bank channels. The reads to the replay output queue and the tl_rx registers keep 162 ps of setup, the address and write data into the SRAMs 139 ps."}
  {clk_core master:fakeram7_64x28 -100
    "Index reads feed the replay-start register and the purge count in the next cycle (162 ps of setup with the offset); clocked with the buffer SRAMs beside them, whose hold reason they share."}
}
