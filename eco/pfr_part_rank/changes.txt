# The window's last read becomes read 14 of the group reads. Tag bit 59 of the tagged divider
# takes cap_index[3] & cap_index[2] & cap_index[1] & ~cap_index[0], built from the index
# flops' inverted outputs by a cluster beside them. The old inverter and OR4 are left unloaded.
use spare_34_nor2
use spare_34_nand2
use spare_34_aoi21
net eco_rank_upper_pair
net eco_rank_not_last
net eco_rank_last

connect spare_34_nor2 A _001664_
connect spare_34_nor2 B _001663_
connect spare_34_nor2 Y eco_rank_upper_pair

connect spare_34_nand2 A eco_rank_upper_pair
connect spare_34_nand2 B _001661_
connect spare_34_nand2 Y eco_rank_not_last

# and-or-invert with both and-inputs on one net, as a NOR2
connect spare_34_aoi21 A1 eco_rank_not_last
connect spare_34_aoi21 A2 eco_rank_not_last
connect spare_34_aoi21 B _001662_
connect spare_34_aoi21 Y eco_rank_last

connect u_ranker.g_divider[0].g_tagged.u_divider.tag[59]$_DFF_P_ D eco_rank_last
