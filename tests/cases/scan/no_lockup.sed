# The top's lockup latch becomes a buffer, so the clk_emu flop behind it takes the clk_reg bit one cycle early
/DLLx1_ASAP7_75t_[A-Z]* scan_lockup_clk_reg/,/;/{
  s/DLLx1_ASAP7_75t_[A-Z]*/BUFx2_ASAP7_75t_L/
  s/\.CLK([^)]*),//
  s/\.D(/.A(/
  s/\.Q(/.Y(/
}
