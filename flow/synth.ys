hierarchy -check -top sar_top
synth_ecp5 -nowidelut -top sar_top -run begin:map_ffs

# The eight flip-flops of a logic tile share one clock and one set/reset net,
# and nextpnr's legaliser stalls on the groups that synchronous clears form.
# Synchronous clears are built in logic, except in the NCO channels, where
# each clear net drives 64 or 80 flip-flops of one channel. Keeping every
# clear of 64 or more flip-flops in the flip-flops stalled the legaliser for
# over an hour, and with those of the link framers and PCS counters as well
# as the NCOs' it did not finish in 20 minutes on two seeds.
select -set local_clears a:src=*egress_nco*
dfflegalize -minsrst 64 -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x @local_clears
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_DLATCH_?_ x @local_clears %n

synth_ecp5 -nowidelut -top sar_top -run map_ffs:
