// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Model implementation (design independent parts)

#include "Vtb_link_queue__pch.h"

//============================================================
// Constructors

Vtb_link_queue::Vtb_link_queue(VerilatedContext* _vcontextp__, const char* _vcname__)
    : VerilatedModel{*_vcontextp__}
    , vlSymsp{new Vtb_link_queue__Syms(contextp(), _vcname__, this)}
    , __PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue}
    , __PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer}
    , __PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer}
    , __PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue}
    , __PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue}
    , __PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer}
    , __PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer}
    , __PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue}
    , __PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue}
    , __PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer}
    , __PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer}
    , __PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue{vlSymsp->TOP.__PVT__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue}
    , rootp{&(vlSymsp->TOP)}
{
    // Register model with the context
    contextp()->addModel(this);
}

Vtb_link_queue::Vtb_link_queue(const char* _vcname__)
    : Vtb_link_queue(Verilated::threadContextp(), _vcname__)
{
}

//============================================================
// Destructor

Vtb_link_queue::~Vtb_link_queue() {
    delete vlSymsp;
}

//============================================================
// Evaluation function

#ifdef VL_DEBUG
void Vtb_link_queue___024root___eval_debug_assertions(Vtb_link_queue___024root* vlSelf);
#endif  // VL_DEBUG
void Vtb_link_queue___024root___eval_static(Vtb_link_queue___024root* vlSelf);
void Vtb_link_queue___024root___eval_initial(Vtb_link_queue___024root* vlSelf);
void Vtb_link_queue___024root___eval_settle(Vtb_link_queue___024root* vlSelf);
void Vtb_link_queue___024root___eval(Vtb_link_queue___024root* vlSelf);

void Vtb_link_queue::eval_step() {
    VL_DEBUG_IF(VL_DBG_MSGF("+++++TOP Evaluate Vtb_link_queue::eval_step\n"); );
#ifdef VL_DEBUG
    // Debug assertions
    Vtb_link_queue___024root___eval_debug_assertions(&(vlSymsp->TOP));
#endif  // VL_DEBUG
    vlSymsp->__Vm_deleter.deleteAll();
    if (VL_UNLIKELY(!vlSymsp->__Vm_didInit)) {
        VL_DEBUG_IF(VL_DBG_MSGF("+ Initial\n"););
        Vtb_link_queue___024root___eval_static(&(vlSymsp->TOP));
        Vtb_link_queue___024root___eval_initial(&(vlSymsp->TOP));
        Vtb_link_queue___024root___eval_settle(&(vlSymsp->TOP));
        vlSymsp->__Vm_didInit = true;
    }
    VL_DEBUG_IF(VL_DBG_MSGF("+ Eval\n"););
    Vtb_link_queue___024root___eval(&(vlSymsp->TOP));
    // Evaluate cleanup
    Verilated::endOfEval(vlSymsp->__Vm_evalMsgQp);
}

//============================================================
// Events and timing
bool Vtb_link_queue::eventsPending() { return !vlSymsp->TOP.__VdlySched.empty() && !contextp()->gotFinish(); }

uint64_t Vtb_link_queue::nextTimeSlot() { return vlSymsp->TOP.__VdlySched.nextTimeSlot(); }

//============================================================
// Utilities

const char* Vtb_link_queue::name() const {
    return vlSymsp->name();
}

//============================================================
// Invoke final blocks

void Vtb_link_queue___024root___eval_final(Vtb_link_queue___024root* vlSelf);

VL_ATTR_COLD void Vtb_link_queue::final() {
    Vtb_link_queue___024root___eval_final(&(vlSymsp->TOP));
}

//============================================================
// Implementations of abstract methods from VerilatedModel

const char* Vtb_link_queue::hierName() const { return vlSymsp->name(); }
const char* Vtb_link_queue::modelName() const { return "Vtb_link_queue"; }
unsigned Vtb_link_queue::threads() const { return 1; }
void Vtb_link_queue::prepareClone() const { contextp()->prepareClone(); }
void Vtb_link_queue::atClone() const {
    contextp()->threadPoolpOnClone();
}
