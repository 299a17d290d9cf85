Vtb_link_queue_vm_classes_Slow_0.o: Vtb_link_queue_vm_classes_Slow_0.cpp \
 Vtb_link_queue__ConstPool__0__Slow.cpp \
 /opt/sim/share/verilator/include/verilated.h \
 Vtb_link_queue___024root__Slow.cpp Vtb_link_queue__pch.h \
 Vtb_link_queue___024root__0__Slow.cpp \
 Vtb_link_queue_link_queue__Slow.cpp \
 Vtb_link_queue_link_queue__0__Slow.cpp \
 Vtb_link_queue_link_framer__Slow.cpp \
 Vtb_link_queue_link_framer__0__Slow.cpp
