// Verilated -*- C++ -*-
#include "Vtb_link_queue__ConstPool__0__Slow.cpp"
#include "Vtb_link_queue___024root__Slow.cpp"
#include "Vtb_link_queue___024root__0__Slow.cpp"
#include "Vtb_link_queue_link_queue__Slow.cpp"
#include "Vtb_link_queue_link_queue__0__Slow.cpp"
#include "Vtb_link_queue_link_framer__Slow.cpp"
#include "Vtb_link_queue_link_framer__0__Slow.cpp"
