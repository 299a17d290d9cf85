Vtb_link_queue_vm_classes_0.o: Vtb_link_queue_vm_classes_0.cpp \
 Vtb_link_queue.cpp Vtb_link_queue__pch.h Vtb_link_queue___024root__0.cpp \
 Vtb_link_queue___024root__1.cpp Vtb_link_queue___024root__2.cpp \
 Vtb_link_queue___024root__3.cpp Vtb_link_queue___024root__4.cpp \
 Vtb_link_queue___024root__5.cpp Vtb_link_queue___024root__6.cpp \
 Vtb_link_queue_link_queue__0.cpp Vtb_link_queue_link_framer__0.cpp \
 Vtb_link_queue_link_framer__1.cpp Vtb_link_queue__main.cpp \
 /opt/sim/share/verilator/include/verilated.h Vtb_link_queue.h
