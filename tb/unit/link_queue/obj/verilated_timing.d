verilated_timing.o: /opt/sim/share/verilator/include/verilated_timing.cpp \
 /opt/sim/share/verilator/include/verilated_timing.h \
 /opt/sim/share/verilator/include/verilated.h \
 /opt/sim/share/verilator/include/verilated_config.h \
 /opt/sim/share/verilator/include/verilatedos.h \
 /opt/sim/share/verilator/include/verilated_types.h \
 /opt/sim/share/verilator/include/verilated_funcs.h
