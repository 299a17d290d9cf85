Vtb_link_queue__pch.h.fast.gch: Vtb_link_queue__pch.h \
 /opt/sim/share/verilator/include/verilated.h \
 /opt/sim/share/verilator/include/verilated_config.h \
 /opt/sim/share/verilator/include/verilatedos.h \
 /opt/sim/share/verilator/include/verilated_types.h \
 /opt/sim/share/verilator/include/verilated_funcs.h \
 Vtb_link_queue__Syms.h Vtb_link_queue.h Vtb_link_queue___024root.h \
 /opt/sim/share/verilator/include/verilated_timing.h \
 /opt/sim/share/verilator/include/verilated.h Vtb_link_queue_link_queue.h \
 Vtb_link_queue_link_framer.h
