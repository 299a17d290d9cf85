hierarchy -check -top sar_top
synth_ecp5 -nowidelut -top sar_top -run begin:map_ffs

# Every flip-flop of a logic tile shares one clock and one set/reset net, and
# nextpnr's legaliser stalls on the many small groups that synchronous clears
# form. Synchronous clears are therefore built in logic, and the flip-flops
# keep only the asynchronous domain resets.
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_DLATCH_?_ x

synth_ecp5 -nowidelut -top sar_top -run map_ffs:
