// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue_link_framer___ctor_var_reset(Vtb_link_queue_link_framer* vlSelf);

Vtb_link_queue_link_framer::Vtb_link_queue_link_framer() = default;
Vtb_link_queue_link_framer::~Vtb_link_queue_link_framer() = default;

void Vtb_link_queue_link_framer::ctor(Vtb_link_queue__Syms* symsp, const char* namep) {
    vlSymsp = symsp;
    vlNamep = strdup(Verilated::catName(vlSymsp->name(), namep));
    // Reset structure values
    Vtb_link_queue_link_framer___ctor_var_reset(this);
}

void Vtb_link_queue_link_framer::__Vconfigure(bool first) {
    (void)first;  // Prevent unused variable warning
}

void Vtb_link_queue_link_framer::dtor() {
    VL_DO_DANGLING(std::free(const_cast<char*>(vlNamep)), vlNamep);
}
