hierarchy -check -top sar_top
synth_ecp5 -nowidelut -top sar_top -run begin:map_ffs

# The eight flip-flops of a logic tile share one clock and one set/reset net,
# and nextpnr's legaliser stalls on the groups that synchronous clears form.
# Synchronous clears are therefore built in logic, and the flip-flops keep
# only the asynchronous domain resets. Keeping the clears of nets that drive
# 64 or more flip-flops (dfflegalize -minsrst 64) still stalled it for over
# an hour.
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_DLATCH_?_ x

synth_ecp5 -nowidelut -top sar_top -run map_ffs:
