// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Symbol table internal header
//
// Internal details; most calling programs do not need this header,
// unless using verilator public meta comments.

#ifndef VERILATED_VTB_LINK_QUEUE__SYMS_H_
#define VERILATED_VTB_LINK_QUEUE__SYMS_H_  // guard

#include "verilated.h"

// INCLUDE MODEL CLASS

#include "Vtb_link_queue.h"

// INCLUDE MODULE CLASSES
#include "Vtb_link_queue___024root.h"
#include "Vtb_link_queue_link_queue.h"
#include "Vtb_link_queue_link_framer.h"

// SYMS CLASS (contains all model state)
class alignas(VL_CACHE_LINE_BYTES) Vtb_link_queue__Syms final : public VerilatedSyms {
  public:
    // INTERNAL STATE
    Vtb_link_queue* const __Vm_modelp;
    VlDeleter __Vm_deleter;
    bool __Vm_didInit = false;

    // MODULE INSTANCE STATE
    Vtb_link_queue___024root       TOP;
    Vtb_link_queue_link_framer     TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer;
    Vtb_link_queue_link_queue      TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue;
    Vtb_link_queue_link_framer     TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer;
    Vtb_link_queue_link_queue      TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue;
    Vtb_link_queue_link_framer     TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer;
    Vtb_link_queue_link_queue      TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue;
    Vtb_link_queue_link_framer     TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer;
    Vtb_link_queue_link_queue      TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue;
    Vtb_link_queue_link_framer     TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer;
    Vtb_link_queue_link_queue      TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue;
    Vtb_link_queue_link_framer     TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer;
    Vtb_link_queue_link_queue      TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue;

    // CONSTRUCTORS
    Vtb_link_queue__Syms(VerilatedContext* contextp, const char* namep, Vtb_link_queue* modelp);
    ~Vtb_link_queue__Syms();

    // METHODS
    const char* name() const { return TOP.vlNamep; }
};

#endif  // guard
