hierarchy -check -top sar_top
synth_ecp5 -nowidelut -top sar_top -run begin:map_ffs

# The eight flip-flops of a logic tile share one clock and one set/reset net,
# and nextpnr's legaliser stalls on many small groups of synchronous clears.
# A synchronous clear stays in the flip-flops only where its net drives 64 or
# more of them, and smaller ones are built in logic. The RTL keeps every such
# clear inside one unit, since a clear net across the die stalls it as well.
dfflegalize -minsrst 64 -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x

synth_ecp5 -nowidelut -top sar_top -run map_ffs:
