# instance                               pin  from      to
# The cut: ready_port and tx_valid_port together feed only the two replace decisions, the write side's replace
# condition and the memory address's select of the zero's address
_097165_                                 B    _026758_  tx_write_replaceable
_086379_                                 A3   _026758_  tx_write_replaceable
# The scan stitch: idle_count[1] now shifts from the new flop
u_delay_line.idle_count\[1\]$_SDFF_PP0_  SI   _014376_  tx_started_n
