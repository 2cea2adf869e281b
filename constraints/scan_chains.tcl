# Scan chains by clock domain; the layout stitches chain N from the domain's flops
set scan_chain_clocks {
  clk_core {0 1 2 3 4 5 6 7 8 9}
  pclk {10 11 12 13}
  clk_cfg {14 15}
}
