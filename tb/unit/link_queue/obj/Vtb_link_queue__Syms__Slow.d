Vtb_link_queue__Syms__Slow.o: Vtb_link_queue__Syms__Slow.cpp \
 Vtb_link_queue__pch.h
