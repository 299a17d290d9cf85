// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Symbol table implementation internals

#include "Vtb_link_queue__pch.h"

Vtb_link_queue__Syms::Vtb_link_queue__Syms(VerilatedContext* contextp, const char* namep, Vtb_link_queue* modelp)
    : VerilatedSyms{contextp}
    // Setup internal state of the Syms class
    , __Vm_modelp{modelp}
    // Setup top module instance
    , TOP{this, namep}
{
    // Check resources
    Verilated::stackCheck(16138);
    // Setup sub module instances
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.ctor(this, "tb_link_queue.link[0].far_framer");
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.ctor(this, "tb_link_queue.link[0].far_queue");
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.ctor(this, "tb_link_queue.link[0].near_framer");
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.ctor(this, "tb_link_queue.link[0].near_queue");
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.ctor(this, "tb_link_queue.link[1].far_framer");
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.ctor(this, "tb_link_queue.link[1].far_queue");
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.ctor(this, "tb_link_queue.link[1].near_framer");
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.ctor(this, "tb_link_queue.link[1].near_queue");
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.ctor(this, "tb_link_queue.link[2].far_framer");
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.ctor(this, "tb_link_queue.link[2].far_queue");
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.ctor(this, "tb_link_queue.link[2].near_framer");
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.ctor(this, "tb_link_queue.link[2].near_queue");
    // Configure time unit / time precision
    _vm_contextp__->timeunit(-9);
    _vm_contextp__->timeprecision(-12);
    // Setup each module's pointers to their submodules
    TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer = &TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue = &TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer = &TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue = &TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer = &TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue = &TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer = &TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue = &TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer = &TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue = &TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer = &TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer;
    TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue = &TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue;
    // Setup each module's pointer back to symbol table (for public functions)
    TOP.__Vconfigure(true);
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__Vconfigure(true);
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__Vconfigure(true);
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__Vconfigure(false);
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__Vconfigure(false);
    // Setup scopes
}

Vtb_link_queue__Syms::~Vtb_link_queue__Syms() {
    // Tear down scopes
    // Tear down sub module instances
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.dtor();
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.dtor();
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.dtor();
    TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.dtor();
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.dtor();
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.dtor();
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.dtor();
    TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.dtor();
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.dtor();
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.dtor();
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.dtor();
    TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.dtor();
}
