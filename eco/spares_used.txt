# instance         function              pin=net
# Spares of cluster 8_0, 2.9 um from the write side. The flop takes the idle counter's leaf and sits between
# idle_count[0] and idle_count[1] on chain 5. Inputs left out stay on their own tie cells.
spare_8_0_flop_0   tx_started            CLK=clknet_leaf_22_clock_root6083 D=tx_started_next SE=net109 SI=_014376_ QN=tx_started_n
spare_8_0_nand2_0  tx_started_clear      A=net2625 B=_025428_ Y=tx_started_clear
spare_8_0_aoi22_0  tx_started_next       A1=tx_started_n A2=_014768_ B1=tx_started_clear B2=tx_started_clear Y=tx_started_next
spare_8_0_inv_0    tx_write_n            A=_026758_ Y=tx_write_n
spare_8_0_nor2_0   tx_write_replaceable  A=tx_write_n B=tx_started_n Y=tx_write_replaceable
