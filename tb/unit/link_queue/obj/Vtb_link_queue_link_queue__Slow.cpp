// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue_link_queue___ctor_var_reset(Vtb_link_queue_link_queue* vlSelf);

Vtb_link_queue_link_queue::Vtb_link_queue_link_queue() = default;
Vtb_link_queue_link_queue::~Vtb_link_queue_link_queue() = default;

void Vtb_link_queue_link_queue::ctor(Vtb_link_queue__Syms* symsp, const char* namep) {
    vlSymsp = symsp;
    vlNamep = strdup(Verilated::catName(vlSymsp->name(), namep));
    // Reset structure values
    Vtb_link_queue_link_queue___ctor_var_reset(this);
}

void Vtb_link_queue_link_queue::__Vconfigure(bool first) {
    (void)first;  // Prevent unused variable warning
}

void Vtb_link_queue_link_queue::dtor() {
    VL_DO_DANGLING(std::free(const_cast<char*>(vlNamep)), vlNamep);
}
