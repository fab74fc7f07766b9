# bad_pins.sed: three faults put into the hand-off LEF for the check's self-test
# smp_valid moved from the west edge on met3 to the north edge on met2
/^  PIN smp_valid$/,/^  END smp_valid$/{
s/LAYER met3 ;/LAYER met2 ;/
s/^\( *\)RECT .*/\1RECT  700 1797.435 700.14 1797.92 ;/
}
# reg_ack turned into an input
/^  PIN reg_ack$/,/^  END reg_ack$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
# eq_data[31] taken out, so the bus is one bit short
/^  PIN eq_data\[31\]$/,/^  END eq_data\[31\]$/d
