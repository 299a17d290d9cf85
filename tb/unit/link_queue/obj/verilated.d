verilated.o: /opt/sim/share/verilator/include/verilated.cpp \
 /opt/sim/share/verilator/include/verilated_config.h \
 /opt/sim/share/verilator/include/verilatedos.h \
 /opt/sim/share/verilator/include/verilated_imp.h \
 /opt/sim/share/verilator/include/verilated.h \
 /opt/sim/share/verilator/include/verilated_types.h \
 /opt/sim/share/verilator/include/verilated_funcs.h \
 /opt/sim/share/verilator/include/verilated_syms.h \
 /opt/sim/share/verilator/include/verilated_sym_props.h \
 /opt/sim/share/verilator/include/verilated_threads.h \
 /opt/sim/share/verilator/include/verilated_trace.h \
 /opt/sim/share/verilator/include/verilatedos_c.h
