# The window register's bit 2 resets to 1. Its next state becomes reset_q | D, the old
# next state ORed with the register file's reset copy, from that flop's inverted output.
use spare_12_inv_small
use spare_12_nand2
net eco_window_next_low
net eco_window_next

connect spare_12_inv_small A net8872
connect spare_12_inv_small Y eco_window_next_low

connect spare_12_nand2 A _03562_
connect spare_12_nand2 B eco_window_next_low
connect spare_12_nand2 Y eco_window_next

connect u_regfile.passes_q[2]$_SDFFE_PP0P_ D eco_window_next
