// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_hf279a518__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h4f111a0c__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_hf2b20c6b__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__1(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__302__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__302__Vfuncout = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_far_link_reset__303__value;
    __Vtask_tb_link_queue__DOT__test_far_link_reset__303__value = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__305__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__305__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__306__address;
    __Vtask_tb_link_queue__DOT__link_read__306__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__306__data;
    __Vtask_tb_link_queue__DOT__link_read__306__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__306__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__306__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__307__condition;
    __Vtask_tb_link_queue__DOT__expect_that__307__condition = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__limit_us;
    __Vtask_tb_link_queue__DOT__drain__309__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__309__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__missing;
    __Vtask_tb_link_queue__DOT__drain__309__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__309__lost;
    __Vtask_tb_link_queue__DOT__drain__309__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__313__address;
    __Vtask_tb_link_queue__DOT__core_read__313__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__313__data;
    __Vtask_tb_link_queue__DOT__core_read__313__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__314__write;
    __Vtask_tb_link_queue__DOT__core_access__314__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__314__address;
    __Vtask_tb_link_queue__DOT__core_access__314__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__314__write_data;
    __Vtask_tb_link_queue__DOT__core_access__314__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__314__data;
    __Vtask_tb_link_queue__DOT__core_access__314__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__314__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__314__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__316__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__316__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__316__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__316__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__317__far;
    __Vtask_tb_link_queue__DOT__link_counter__317__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__317__offset;
    __Vtask_tb_link_queue__DOT__link_counter__317__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__317__total;
    __Vtask_tb_link_queue__DOT__link_counter__317__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__317__value;
    __Vtask_tb_link_queue__DOT__link_counter__317__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__318__address;
    __Vtask_tb_link_queue__DOT__link_read__318__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__318__data;
    __Vtask_tb_link_queue__DOT__link_read__318__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__318__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__318__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__319__far;
    __Vtask_tb_link_queue__DOT__link_counter__319__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__319__offset;
    __Vtask_tb_link_queue__DOT__link_counter__319__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__319__total;
    __Vtask_tb_link_queue__DOT__link_counter__319__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__319__value;
    __Vtask_tb_link_queue__DOT__link_counter__319__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__320__address;
    __Vtask_tb_link_queue__DOT__link_read__320__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__320__data;
    __Vtask_tb_link_queue__DOT__link_read__320__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__320__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__320__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__321__far;
    __Vtask_tb_link_queue__DOT__link_counter__321__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__321__offset;
    __Vtask_tb_link_queue__DOT__link_counter__321__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__321__total;
    __Vtask_tb_link_queue__DOT__link_counter__321__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__321__value;
    __Vtask_tb_link_queue__DOT__link_counter__321__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__322__address;
    __Vtask_tb_link_queue__DOT__link_read__322__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__322__data;
    __Vtask_tb_link_queue__DOT__link_read__322__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__322__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__322__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__323__far;
    __Vtask_tb_link_queue__DOT__link_counter__323__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__323__offset;
    __Vtask_tb_link_queue__DOT__link_counter__323__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__323__total;
    __Vtask_tb_link_queue__DOT__link_counter__323__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__323__value;
    __Vtask_tb_link_queue__DOT__link_counter__323__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__324__address;
    __Vtask_tb_link_queue__DOT__link_read__324__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__324__data;
    __Vtask_tb_link_queue__DOT__link_read__324__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__324__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__324__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__325__far;
    __Vtask_tb_link_queue__DOT__link_counter__325__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__325__offset;
    __Vtask_tb_link_queue__DOT__link_counter__325__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__325__total;
    __Vtask_tb_link_queue__DOT__link_counter__325__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__325__value;
    __Vtask_tb_link_queue__DOT__link_counter__325__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__326__address;
    __Vtask_tb_link_queue__DOT__link_read__326__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__326__data;
    __Vtask_tb_link_queue__DOT__link_read__326__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__326__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__326__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__327__far;
    __Vtask_tb_link_queue__DOT__link_counter__327__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__327__offset;
    __Vtask_tb_link_queue__DOT__link_counter__327__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__327__total;
    __Vtask_tb_link_queue__DOT__link_counter__327__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__327__value;
    __Vtask_tb_link_queue__DOT__link_counter__327__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__328__address;
    __Vtask_tb_link_queue__DOT__link_read__328__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__328__data;
    __Vtask_tb_link_queue__DOT__link_read__328__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__328__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__328__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__329__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__329__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__329__total;
    __Vtask_tb_link_queue__DOT__queue_counter__329__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__329__value;
    __Vtask_tb_link_queue__DOT__queue_counter__329__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__330__address;
    __Vtask_tb_link_queue__DOT__core_read__330__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__330__data;
    __Vtask_tb_link_queue__DOT__core_read__330__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__331__write;
    __Vtask_tb_link_queue__DOT__core_access__331__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__331__address;
    __Vtask_tb_link_queue__DOT__core_access__331__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__331__write_data;
    __Vtask_tb_link_queue__DOT__core_access__331__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__331__data;
    __Vtask_tb_link_queue__DOT__core_access__331__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__331__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__331__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__332__far;
    __Vtask_tb_link_queue__DOT__link_counter__332__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__332__offset;
    __Vtask_tb_link_queue__DOT__link_counter__332__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__332__total;
    __Vtask_tb_link_queue__DOT__link_counter__332__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__332__value;
    __Vtask_tb_link_queue__DOT__link_counter__332__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__333__address;
    __Vtask_tb_link_queue__DOT__link_read__333__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__333__data;
    __Vtask_tb_link_queue__DOT__link_read__333__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__333__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__333__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__334__far;
    __Vtask_tb_link_queue__DOT__link_counter__334__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__334__offset;
    __Vtask_tb_link_queue__DOT__link_counter__334__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__334__total;
    __Vtask_tb_link_queue__DOT__link_counter__334__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__334__value;
    __Vtask_tb_link_queue__DOT__link_counter__334__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__335__address;
    __Vtask_tb_link_queue__DOT__link_read__335__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__335__data;
    __Vtask_tb_link_queue__DOT__link_read__335__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__335__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__335__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__336__far;
    __Vtask_tb_link_queue__DOT__link_counter__336__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__336__offset;
    __Vtask_tb_link_queue__DOT__link_counter__336__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__336__total;
    __Vtask_tb_link_queue__DOT__link_counter__336__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__336__value;
    __Vtask_tb_link_queue__DOT__link_counter__336__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__337__address;
    __Vtask_tb_link_queue__DOT__link_read__337__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__337__data;
    __Vtask_tb_link_queue__DOT__link_read__337__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__337__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__337__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__338__far;
    __Vtask_tb_link_queue__DOT__link_counter__338__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__338__offset;
    __Vtask_tb_link_queue__DOT__link_counter__338__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__338__total;
    __Vtask_tb_link_queue__DOT__link_counter__338__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__338__value;
    __Vtask_tb_link_queue__DOT__link_counter__338__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__339__address;
    __Vtask_tb_link_queue__DOT__link_read__339__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__339__data;
    __Vtask_tb_link_queue__DOT__link_read__339__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__339__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__339__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__340__far;
    __Vtask_tb_link_queue__DOT__link_counter__340__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__340__offset;
    __Vtask_tb_link_queue__DOT__link_counter__340__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__340__total;
    __Vtask_tb_link_queue__DOT__link_counter__340__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__340__value;
    __Vtask_tb_link_queue__DOT__link_counter__340__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__341__address;
    __Vtask_tb_link_queue__DOT__link_read__341__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__341__data;
    __Vtask_tb_link_queue__DOT__link_read__341__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__341__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__341__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__342__far;
    __Vtask_tb_link_queue__DOT__link_counter__342__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__342__offset;
    __Vtask_tb_link_queue__DOT__link_counter__342__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__342__total;
    __Vtask_tb_link_queue__DOT__link_counter__342__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__342__value;
    __Vtask_tb_link_queue__DOT__link_counter__342__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__343__address;
    __Vtask_tb_link_queue__DOT__link_read__343__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__343__data;
    __Vtask_tb_link_queue__DOT__link_read__343__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__343__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__343__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__344__condition;
    __Vtask_tb_link_queue__DOT__expect_that__344__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__347__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__347__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__350__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__350__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__limit_us;
    __Vtask_tb_link_queue__DOT__drain__351__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__351__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__missing;
    __Vtask_tb_link_queue__DOT__drain__351__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__351__lost;
    __Vtask_tb_link_queue__DOT__drain__351__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__355__address;
    __Vtask_tb_link_queue__DOT__core_read__355__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__355__data;
    __Vtask_tb_link_queue__DOT__core_read__355__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__356__write;
    __Vtask_tb_link_queue__DOT__core_access__356__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__356__address;
    __Vtask_tb_link_queue__DOT__core_access__356__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__356__write_data;
    __Vtask_tb_link_queue__DOT__core_access__356__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__356__data;
    __Vtask_tb_link_queue__DOT__core_access__356__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__356__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__356__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__358__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__358__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__358__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__358__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__359__far;
    __Vtask_tb_link_queue__DOT__link_counter__359__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__359__offset;
    __Vtask_tb_link_queue__DOT__link_counter__359__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__359__total;
    __Vtask_tb_link_queue__DOT__link_counter__359__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__359__value;
    __Vtask_tb_link_queue__DOT__link_counter__359__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__360__address;
    __Vtask_tb_link_queue__DOT__link_read__360__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__360__data;
    __Vtask_tb_link_queue__DOT__link_read__360__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__360__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__360__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__361__far;
    __Vtask_tb_link_queue__DOT__link_counter__361__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__361__offset;
    __Vtask_tb_link_queue__DOT__link_counter__361__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__361__total;
    __Vtask_tb_link_queue__DOT__link_counter__361__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__361__value;
    __Vtask_tb_link_queue__DOT__link_counter__361__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__362__address;
    __Vtask_tb_link_queue__DOT__link_read__362__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__362__data;
    __Vtask_tb_link_queue__DOT__link_read__362__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__362__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__362__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__363__far;
    __Vtask_tb_link_queue__DOT__link_counter__363__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__363__offset;
    __Vtask_tb_link_queue__DOT__link_counter__363__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__363__total;
    __Vtask_tb_link_queue__DOT__link_counter__363__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__363__value;
    __Vtask_tb_link_queue__DOT__link_counter__363__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__364__address;
    __Vtask_tb_link_queue__DOT__link_read__364__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__364__data;
    __Vtask_tb_link_queue__DOT__link_read__364__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__364__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__364__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__365__far;
    __Vtask_tb_link_queue__DOT__link_counter__365__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__365__offset;
    __Vtask_tb_link_queue__DOT__link_counter__365__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__365__total;
    __Vtask_tb_link_queue__DOT__link_counter__365__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__365__value;
    __Vtask_tb_link_queue__DOT__link_counter__365__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__366__address;
    __Vtask_tb_link_queue__DOT__link_read__366__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__366__data;
    __Vtask_tb_link_queue__DOT__link_read__366__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__366__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__366__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__367__far;
    __Vtask_tb_link_queue__DOT__link_counter__367__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__367__offset;
    __Vtask_tb_link_queue__DOT__link_counter__367__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__367__total;
    __Vtask_tb_link_queue__DOT__link_counter__367__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__367__value;
    __Vtask_tb_link_queue__DOT__link_counter__367__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__368__address;
    __Vtask_tb_link_queue__DOT__link_read__368__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__368__data;
    __Vtask_tb_link_queue__DOT__link_read__368__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__368__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__368__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__369__far;
    __Vtask_tb_link_queue__DOT__link_counter__369__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__369__offset;
    __Vtask_tb_link_queue__DOT__link_counter__369__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__369__total;
    __Vtask_tb_link_queue__DOT__link_counter__369__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__369__value;
    __Vtask_tb_link_queue__DOT__link_counter__369__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__370__address;
    __Vtask_tb_link_queue__DOT__link_read__370__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__370__data;
    __Vtask_tb_link_queue__DOT__link_read__370__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__370__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__370__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__371__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__371__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__371__total;
    __Vtask_tb_link_queue__DOT__queue_counter__371__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__371__value;
    __Vtask_tb_link_queue__DOT__queue_counter__371__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__372__address;
    __Vtask_tb_link_queue__DOT__core_read__372__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__372__data;
    __Vtask_tb_link_queue__DOT__core_read__372__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__373__write;
    __Vtask_tb_link_queue__DOT__core_access__373__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__373__address;
    __Vtask_tb_link_queue__DOT__core_access__373__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__373__write_data;
    __Vtask_tb_link_queue__DOT__core_access__373__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__373__data;
    __Vtask_tb_link_queue__DOT__core_access__373__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__373__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__373__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__374__far;
    __Vtask_tb_link_queue__DOT__link_counter__374__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__374__offset;
    __Vtask_tb_link_queue__DOT__link_counter__374__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__374__total;
    __Vtask_tb_link_queue__DOT__link_counter__374__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__374__value;
    __Vtask_tb_link_queue__DOT__link_counter__374__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__375__address;
    __Vtask_tb_link_queue__DOT__link_read__375__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__375__data;
    __Vtask_tb_link_queue__DOT__link_read__375__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__375__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__375__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__376__far;
    __Vtask_tb_link_queue__DOT__link_counter__376__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__376__offset;
    __Vtask_tb_link_queue__DOT__link_counter__376__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__376__total;
    __Vtask_tb_link_queue__DOT__link_counter__376__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__376__value;
    __Vtask_tb_link_queue__DOT__link_counter__376__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__377__address;
    __Vtask_tb_link_queue__DOT__link_read__377__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__377__data;
    __Vtask_tb_link_queue__DOT__link_read__377__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__377__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__377__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__378__far;
    __Vtask_tb_link_queue__DOT__link_counter__378__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__378__offset;
    __Vtask_tb_link_queue__DOT__link_counter__378__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__378__total;
    __Vtask_tb_link_queue__DOT__link_counter__378__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__378__value;
    __Vtask_tb_link_queue__DOT__link_counter__378__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__379__address;
    __Vtask_tb_link_queue__DOT__link_read__379__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__379__data;
    __Vtask_tb_link_queue__DOT__link_read__379__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__379__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__379__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__380__far;
    __Vtask_tb_link_queue__DOT__link_counter__380__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__380__offset;
    __Vtask_tb_link_queue__DOT__link_counter__380__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__380__total;
    __Vtask_tb_link_queue__DOT__link_counter__380__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__380__value;
    __Vtask_tb_link_queue__DOT__link_counter__380__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__381__address;
    __Vtask_tb_link_queue__DOT__link_read__381__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__381__data;
    __Vtask_tb_link_queue__DOT__link_read__381__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__381__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__381__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__382__far;
    __Vtask_tb_link_queue__DOT__link_counter__382__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__382__offset;
    __Vtask_tb_link_queue__DOT__link_counter__382__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__382__total;
    __Vtask_tb_link_queue__DOT__link_counter__382__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__382__value;
    __Vtask_tb_link_queue__DOT__link_counter__382__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__383__address;
    __Vtask_tb_link_queue__DOT__link_read__383__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__383__data;
    __Vtask_tb_link_queue__DOT__link_read__383__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__383__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__383__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__384__far;
    __Vtask_tb_link_queue__DOT__link_counter__384__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__384__offset;
    __Vtask_tb_link_queue__DOT__link_counter__384__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__384__total;
    __Vtask_tb_link_queue__DOT__link_counter__384__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__384__value;
    __Vtask_tb_link_queue__DOT__link_counter__384__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__385__address;
    __Vtask_tb_link_queue__DOT__link_read__385__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__385__data;
    __Vtask_tb_link_queue__DOT__link_read__385__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__385__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__385__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__386__condition;
    __Vtask_tb_link_queue__DOT__expect_that__386__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__389__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__389__Vfuncout = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_near_core_reset__390__value;
    __Vtask_tb_link_queue__DOT__test_near_core_reset__390__value = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__392__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__392__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__393__address;
    __Vtask_tb_link_queue__DOT__core_read__393__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__393__data;
    __Vtask_tb_link_queue__DOT__core_read__393__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__394__write;
    __Vtask_tb_link_queue__DOT__core_access__394__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__394__address;
    __Vtask_tb_link_queue__DOT__core_access__394__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__394__write_data;
    __Vtask_tb_link_queue__DOT__core_access__394__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__394__data;
    __Vtask_tb_link_queue__DOT__core_access__394__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__394__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__394__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__395__condition;
    __Vtask_tb_link_queue__DOT__expect_that__395__condition = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__limit_us;
    __Vtask_tb_link_queue__DOT__drain__397__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__397__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__missing;
    __Vtask_tb_link_queue__DOT__drain__397__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__397__lost;
    __Vtask_tb_link_queue__DOT__drain__397__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__401__address;
    __Vtask_tb_link_queue__DOT__core_read__401__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__401__data;
    __Vtask_tb_link_queue__DOT__core_read__401__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__402__write;
    __Vtask_tb_link_queue__DOT__core_access__402__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__402__address;
    __Vtask_tb_link_queue__DOT__core_access__402__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__402__write_data;
    __Vtask_tb_link_queue__DOT__core_access__402__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__402__data;
    __Vtask_tb_link_queue__DOT__core_access__402__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__402__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__402__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__404__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__404__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__404__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__404__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__405__far;
    __Vtask_tb_link_queue__DOT__link_counter__405__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__405__offset;
    __Vtask_tb_link_queue__DOT__link_counter__405__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__405__total;
    __Vtask_tb_link_queue__DOT__link_counter__405__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__405__value;
    __Vtask_tb_link_queue__DOT__link_counter__405__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__406__address;
    __Vtask_tb_link_queue__DOT__link_read__406__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__406__data;
    __Vtask_tb_link_queue__DOT__link_read__406__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__406__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__406__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__407__far;
    __Vtask_tb_link_queue__DOT__link_counter__407__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__407__offset;
    __Vtask_tb_link_queue__DOT__link_counter__407__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__407__total;
    __Vtask_tb_link_queue__DOT__link_counter__407__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__407__value;
    __Vtask_tb_link_queue__DOT__link_counter__407__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__408__address;
    __Vtask_tb_link_queue__DOT__link_read__408__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__408__data;
    __Vtask_tb_link_queue__DOT__link_read__408__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__408__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__408__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__409__far;
    __Vtask_tb_link_queue__DOT__link_counter__409__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__409__offset;
    __Vtask_tb_link_queue__DOT__link_counter__409__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__409__total;
    __Vtask_tb_link_queue__DOT__link_counter__409__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__409__value;
    __Vtask_tb_link_queue__DOT__link_counter__409__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__410__address;
    __Vtask_tb_link_queue__DOT__link_read__410__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__410__data;
    __Vtask_tb_link_queue__DOT__link_read__410__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__410__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__410__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__411__far;
    __Vtask_tb_link_queue__DOT__link_counter__411__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__411__offset;
    __Vtask_tb_link_queue__DOT__link_counter__411__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__411__total;
    __Vtask_tb_link_queue__DOT__link_counter__411__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__411__value;
    __Vtask_tb_link_queue__DOT__link_counter__411__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__412__address;
    __Vtask_tb_link_queue__DOT__link_read__412__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__412__data;
    __Vtask_tb_link_queue__DOT__link_read__412__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__412__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__412__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__413__far;
    __Vtask_tb_link_queue__DOT__link_counter__413__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__413__offset;
    __Vtask_tb_link_queue__DOT__link_counter__413__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__413__total;
    __Vtask_tb_link_queue__DOT__link_counter__413__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__413__value;
    __Vtask_tb_link_queue__DOT__link_counter__413__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__414__address;
    __Vtask_tb_link_queue__DOT__link_read__414__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__414__data;
    __Vtask_tb_link_queue__DOT__link_read__414__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__414__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__414__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__415__far;
    __Vtask_tb_link_queue__DOT__link_counter__415__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__415__offset;
    __Vtask_tb_link_queue__DOT__link_counter__415__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__415__total;
    __Vtask_tb_link_queue__DOT__link_counter__415__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__415__value;
    __Vtask_tb_link_queue__DOT__link_counter__415__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__416__address;
    __Vtask_tb_link_queue__DOT__link_read__416__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__416__data;
    __Vtask_tb_link_queue__DOT__link_read__416__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__416__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__416__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__417__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__417__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__417__total;
    __Vtask_tb_link_queue__DOT__queue_counter__417__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__417__value;
    __Vtask_tb_link_queue__DOT__queue_counter__417__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__418__address;
    __Vtask_tb_link_queue__DOT__core_read__418__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__418__data;
    __Vtask_tb_link_queue__DOT__core_read__418__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__419__write;
    __Vtask_tb_link_queue__DOT__core_access__419__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__419__address;
    __Vtask_tb_link_queue__DOT__core_access__419__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__419__write_data;
    __Vtask_tb_link_queue__DOT__core_access__419__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__419__data;
    __Vtask_tb_link_queue__DOT__core_access__419__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__419__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__419__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__420__far;
    __Vtask_tb_link_queue__DOT__link_counter__420__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__420__offset;
    __Vtask_tb_link_queue__DOT__link_counter__420__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__420__total;
    __Vtask_tb_link_queue__DOT__link_counter__420__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__420__value;
    __Vtask_tb_link_queue__DOT__link_counter__420__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__421__address;
    __Vtask_tb_link_queue__DOT__link_read__421__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__421__data;
    __Vtask_tb_link_queue__DOT__link_read__421__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__421__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__421__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__422__far;
    __Vtask_tb_link_queue__DOT__link_counter__422__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__422__offset;
    __Vtask_tb_link_queue__DOT__link_counter__422__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__422__total;
    __Vtask_tb_link_queue__DOT__link_counter__422__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__422__value;
    __Vtask_tb_link_queue__DOT__link_counter__422__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__423__address;
    __Vtask_tb_link_queue__DOT__link_read__423__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__423__data;
    __Vtask_tb_link_queue__DOT__link_read__423__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__423__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__423__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__424__far;
    __Vtask_tb_link_queue__DOT__link_counter__424__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__424__offset;
    __Vtask_tb_link_queue__DOT__link_counter__424__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__424__total;
    __Vtask_tb_link_queue__DOT__link_counter__424__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__424__value;
    __Vtask_tb_link_queue__DOT__link_counter__424__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__425__address;
    __Vtask_tb_link_queue__DOT__link_read__425__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__425__data;
    __Vtask_tb_link_queue__DOT__link_read__425__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__425__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__425__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__426__far;
    __Vtask_tb_link_queue__DOT__link_counter__426__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__426__offset;
    __Vtask_tb_link_queue__DOT__link_counter__426__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__426__total;
    __Vtask_tb_link_queue__DOT__link_counter__426__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__426__value;
    __Vtask_tb_link_queue__DOT__link_counter__426__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__427__address;
    __Vtask_tb_link_queue__DOT__link_read__427__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__427__data;
    __Vtask_tb_link_queue__DOT__link_read__427__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__427__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__427__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__428__far;
    __Vtask_tb_link_queue__DOT__link_counter__428__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__428__offset;
    __Vtask_tb_link_queue__DOT__link_counter__428__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__428__total;
    __Vtask_tb_link_queue__DOT__link_counter__428__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__428__value;
    __Vtask_tb_link_queue__DOT__link_counter__428__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__429__address;
    __Vtask_tb_link_queue__DOT__link_read__429__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__429__data;
    __Vtask_tb_link_queue__DOT__link_read__429__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__429__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__429__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__430__far;
    __Vtask_tb_link_queue__DOT__link_counter__430__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__430__offset;
    __Vtask_tb_link_queue__DOT__link_counter__430__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__430__total;
    __Vtask_tb_link_queue__DOT__link_counter__430__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__430__value;
    __Vtask_tb_link_queue__DOT__link_counter__430__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__431__address;
    __Vtask_tb_link_queue__DOT__link_read__431__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__431__data;
    __Vtask_tb_link_queue__DOT__link_read__431__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__431__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__431__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__432__condition;
    __Vtask_tb_link_queue__DOT__expect_that__432__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__435__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__435__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__438__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__438__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__limit_us;
    __Vtask_tb_link_queue__DOT__drain__439__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__439__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__missing;
    __Vtask_tb_link_queue__DOT__drain__439__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__439__lost;
    __Vtask_tb_link_queue__DOT__drain__439__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__443__address;
    __Vtask_tb_link_queue__DOT__core_read__443__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__443__data;
    __Vtask_tb_link_queue__DOT__core_read__443__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__444__write;
    __Vtask_tb_link_queue__DOT__core_access__444__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__444__address;
    __Vtask_tb_link_queue__DOT__core_access__444__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__444__write_data;
    __Vtask_tb_link_queue__DOT__core_access__444__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__444__data;
    __Vtask_tb_link_queue__DOT__core_access__444__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__444__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__444__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__446__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__446__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__446__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__446__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__447__far;
    __Vtask_tb_link_queue__DOT__link_counter__447__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__447__offset;
    __Vtask_tb_link_queue__DOT__link_counter__447__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__447__total;
    __Vtask_tb_link_queue__DOT__link_counter__447__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__447__value;
    __Vtask_tb_link_queue__DOT__link_counter__447__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__448__address;
    __Vtask_tb_link_queue__DOT__link_read__448__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__448__data;
    __Vtask_tb_link_queue__DOT__link_read__448__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__448__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__448__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__449__far;
    __Vtask_tb_link_queue__DOT__link_counter__449__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__449__offset;
    __Vtask_tb_link_queue__DOT__link_counter__449__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__449__total;
    __Vtask_tb_link_queue__DOT__link_counter__449__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__449__value;
    __Vtask_tb_link_queue__DOT__link_counter__449__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__450__address;
    __Vtask_tb_link_queue__DOT__link_read__450__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__450__data;
    __Vtask_tb_link_queue__DOT__link_read__450__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__450__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__450__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__451__far;
    __Vtask_tb_link_queue__DOT__link_counter__451__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__451__offset;
    __Vtask_tb_link_queue__DOT__link_counter__451__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__451__total;
    __Vtask_tb_link_queue__DOT__link_counter__451__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__451__value;
    __Vtask_tb_link_queue__DOT__link_counter__451__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__452__address;
    __Vtask_tb_link_queue__DOT__link_read__452__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__452__data;
    __Vtask_tb_link_queue__DOT__link_read__452__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__452__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__452__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__453__far;
    __Vtask_tb_link_queue__DOT__link_counter__453__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__453__offset;
    __Vtask_tb_link_queue__DOT__link_counter__453__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__453__total;
    __Vtask_tb_link_queue__DOT__link_counter__453__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__453__value;
    __Vtask_tb_link_queue__DOT__link_counter__453__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__454__address;
    __Vtask_tb_link_queue__DOT__link_read__454__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__454__data;
    __Vtask_tb_link_queue__DOT__link_read__454__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__454__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__454__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__455__far;
    __Vtask_tb_link_queue__DOT__link_counter__455__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__455__offset;
    __Vtask_tb_link_queue__DOT__link_counter__455__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__455__total;
    __Vtask_tb_link_queue__DOT__link_counter__455__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__455__value;
    __Vtask_tb_link_queue__DOT__link_counter__455__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__456__address;
    __Vtask_tb_link_queue__DOT__link_read__456__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__456__data;
    __Vtask_tb_link_queue__DOT__link_read__456__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__456__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__456__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__457__far;
    __Vtask_tb_link_queue__DOT__link_counter__457__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__457__offset;
    __Vtask_tb_link_queue__DOT__link_counter__457__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__457__total;
    __Vtask_tb_link_queue__DOT__link_counter__457__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__457__value;
    __Vtask_tb_link_queue__DOT__link_counter__457__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__458__address;
    __Vtask_tb_link_queue__DOT__link_read__458__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__458__data;
    __Vtask_tb_link_queue__DOT__link_read__458__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__458__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__458__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__459__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__459__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__459__total;
    __Vtask_tb_link_queue__DOT__queue_counter__459__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__459__value;
    __Vtask_tb_link_queue__DOT__queue_counter__459__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__460__address;
    __Vtask_tb_link_queue__DOT__core_read__460__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__460__data;
    __Vtask_tb_link_queue__DOT__core_read__460__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__461__write;
    __Vtask_tb_link_queue__DOT__core_access__461__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__461__address;
    __Vtask_tb_link_queue__DOT__core_access__461__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__461__write_data;
    __Vtask_tb_link_queue__DOT__core_access__461__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__461__data;
    __Vtask_tb_link_queue__DOT__core_access__461__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__461__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__461__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__462__far;
    __Vtask_tb_link_queue__DOT__link_counter__462__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__462__offset;
    __Vtask_tb_link_queue__DOT__link_counter__462__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__462__total;
    __Vtask_tb_link_queue__DOT__link_counter__462__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__462__value;
    __Vtask_tb_link_queue__DOT__link_counter__462__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__463__address;
    __Vtask_tb_link_queue__DOT__link_read__463__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__463__data;
    __Vtask_tb_link_queue__DOT__link_read__463__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__463__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__463__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__464__far;
    __Vtask_tb_link_queue__DOT__link_counter__464__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__464__offset;
    __Vtask_tb_link_queue__DOT__link_counter__464__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__464__total;
    __Vtask_tb_link_queue__DOT__link_counter__464__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__464__value;
    __Vtask_tb_link_queue__DOT__link_counter__464__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__465__address;
    __Vtask_tb_link_queue__DOT__link_read__465__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__465__data;
    __Vtask_tb_link_queue__DOT__link_read__465__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__465__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__465__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__466__far;
    __Vtask_tb_link_queue__DOT__link_counter__466__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__466__offset;
    __Vtask_tb_link_queue__DOT__link_counter__466__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__466__total;
    __Vtask_tb_link_queue__DOT__link_counter__466__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__466__value;
    __Vtask_tb_link_queue__DOT__link_counter__466__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__467__address;
    __Vtask_tb_link_queue__DOT__link_read__467__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__467__data;
    __Vtask_tb_link_queue__DOT__link_read__467__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__467__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__467__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__468__far;
    __Vtask_tb_link_queue__DOT__link_counter__468__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__468__offset;
    __Vtask_tb_link_queue__DOT__link_counter__468__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__468__total;
    __Vtask_tb_link_queue__DOT__link_counter__468__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__468__value;
    __Vtask_tb_link_queue__DOT__link_counter__468__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__469__address;
    __Vtask_tb_link_queue__DOT__link_read__469__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__469__data;
    __Vtask_tb_link_queue__DOT__link_read__469__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__469__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__469__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__470__far;
    __Vtask_tb_link_queue__DOT__link_counter__470__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__470__offset;
    __Vtask_tb_link_queue__DOT__link_counter__470__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__470__total;
    __Vtask_tb_link_queue__DOT__link_counter__470__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__470__value;
    __Vtask_tb_link_queue__DOT__link_counter__470__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__471__address;
    __Vtask_tb_link_queue__DOT__link_read__471__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__471__data;
    __Vtask_tb_link_queue__DOT__link_read__471__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__471__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__471__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__472__far;
    __Vtask_tb_link_queue__DOT__link_counter__472__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__472__offset;
    __Vtask_tb_link_queue__DOT__link_counter__472__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__472__total;
    __Vtask_tb_link_queue__DOT__link_counter__472__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__472__value;
    __Vtask_tb_link_queue__DOT__link_counter__472__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__473__address;
    __Vtask_tb_link_queue__DOT__link_read__473__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__473__data;
    __Vtask_tb_link_queue__DOT__link_read__473__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__473__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__473__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__474__condition;
    __Vtask_tb_link_queue__DOT__expect_that__474__condition = 0;
    // Body
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__302__name = "far_link_reset"s;
                        __Vfunc_tb_link_queue__DOT__selected__302__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__302__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__302__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__302__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__302__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__302__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__302__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_far_link_reset__303__value = 0;
        VL_WRITEF_NX("TEST far_link_reset\n",0);
        vlSelfRef.tb_link_queue__DOT__source_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_forward = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0U;
        vlSelfRef.tb_link_queue__DOT__up_skew = 0U;
        vlSelfRef.tb_link_queue__DOT__line_delay = 0x00000078U;
        vlSelfRef.tb_link_queue__DOT__near_merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__header_checks = 1U;
        vlSelfRef.tb_link_queue__DOT__time_period = 0U;
        vlSelfRef.tb_link_queue__DOT__time_hold = 0x00000028U;
        vlSelfRef.tb_link_queue__DOT__header_checks = 0U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0x00000028U;
        __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__305__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__305__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__305__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__305__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__305__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                   - (IData)(1U));
        }
        vlSelfRef.tb_link_queue__DOT__sprayed_to.clear();
        vlSelfRef.tb_link_queue__DOT__resprayed.clear();
        vlSelfRef.tb_link_queue__DOT__received.clear();
        vlSelfRef.tb_link_queue__DOT__last_in_order[0U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[1U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[2U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__errors = 0U;
        vlSelfRef.tb_link_queue__DOT__duplicates = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_received = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_merged = 0U;
        vlSelfRef.tb_link_queue__DOT__respray_seen = 0U;
        vlSelfRef.tb_link_queue__DOT__acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__far_acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__305____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_between_frames = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_checks = 0U;
        vlSelfRef.tb_link_queue__DOT__may_lose_below = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupted_before 
            = ((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
               + vlSelfRef.tb_link_queue__DOT__corrupted[2U]);
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__next_id = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                             "@(posedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1125);
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(vlSelf, 
                                                             "@(posedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16b42__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1128);
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 0U;
        while ((1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
                         & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                            & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready)))))) {
            Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(vlSelf, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))");
            co_await vlSelfRef.__VtrigSched_h652ee879__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1131);
        }
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x00000bb8U;
        while (VL_GTS_III(32, 0x000003e8U, vlSelfRef.tb_link_queue__DOT__next_id)) {
            Vtb_link_queue___024root____VbeforeTrig_hf279a518__0(vlSelf, 
                                                                 "@( (32'sh3e8 <= tb_link_queue.next_id))");
            co_await vlSelfRef.__VtrigSched_hf279a518__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (32'sh3e8 <= tb_link_queue.next_id))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 118);
        }
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0x000003e8U;
        while ((0x00a0U > vlSelfRef.tb_link_queue__DOT__merge_level[2U])) {
            Vtb_link_queue___024root____VbeforeTrig_h4f111a0c__0(vlSelf, 
                                                                 "@( (10'ha0 <= (tb_link_queue.merge_level[2'h2])))");
            co_await vlSelfRef.__VtrigSched_h4f111a0c__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (10'ha0 <= (tb_link_queue.merge_level[2'h2])))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 120);
        }
        VL_WRITEF_NX("  RX FIFO 2 holds %0# words at the reset\n",0,
                     10,vlSelfRef.tb_link_queue__DOT__merge_level[2U]);
        vlSelfRef.tb_link_queue__DOT__far_link_reset 
            = (4U | (IData)(vlSelfRef.tb_link_queue__DOT__far_link_reset));
        co_await vlSelfRef.__VdlySched.delay(0x00000000004c4b40ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                             123);
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                             124);
        vlSelfRef.tb_link_queue__DOT__far_link_reset 
            = (3U & (IData)(vlSelfRef.tb_link_queue__DOT__far_link_reset));
        __Vtask_tb_link_queue__DOT__link_read__306__address = 0x04a9U;
        __Vtask_tb_link_queue__DOT__link_read__306__data = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             960);
        vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
        vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
        vlSelfRef.tb_link_queue__DOT__link_reg_address 
            = __Vtask_tb_link_queue__DOT__link_read__306__address;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             964);
        vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
        __Vtask_tb_link_queue__DOT__link_read__306__data = 0xdeadbeefU;
        __Vtask_tb_link_queue__DOT__link_read__306__unnamedblk15__DOT__cycle = 0U;
        __Vtask_tb_link_queue__DOT__link_read__306__unnamedblk15__DOT__cycle = 0U;
        {
            while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__306__unnamedblk15__DOT__cycle)) {
                if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                        | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                           | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                              | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                 | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                    __Vtask_tb_link_queue__DOT__link_read__306__data = 0U;
                    __Vtask_tb_link_queue__DOT__link_read__306__data 
                        = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                    __Vtask_tb_link_queue__DOT__link_read__306__data 
                        = (__Vtask_tb_link_queue__DOT__link_read__306__data 
                           | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                    __Vtask_tb_link_queue__DOT__link_read__306__data 
                        = (__Vtask_tb_link_queue__DOT__link_read__306__data 
                           | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                    __Vtask_tb_link_queue__DOT__link_read__306__data 
                        = (__Vtask_tb_link_queue__DOT__link_read__306__data 
                           | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                    __Vtask_tb_link_queue__DOT__link_read__306__data 
                        = (__Vtask_tb_link_queue__DOT__link_read__306__data 
                           | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                    __Vtask_tb_link_queue__DOT__link_read__306__data 
                        = (__Vtask_tb_link_queue__DOT__link_read__306__data 
                           | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                    goto __Vlabel0;
                }
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     973);
                __Vtask_tb_link_queue__DOT__link_read__306__unnamedblk15__DOT__cycle 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__306__unnamedblk15__DOT__cycle);
            }
            __Vlabel0: ;
        }
        __Vtask_tb_link_queue__DOT__test_far_link_reset__303__value 
            = __Vtask_tb_link_queue__DOT__link_read__306__data;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__307__message 
            = VL_SFORMATF_N_NX("FRAMES_RECEIVED of the reset end reads %x just after the reset",0,
                               32,__Vtask_tb_link_queue__DOT__test_far_link_reset__303__value) ;
        __Vtask_tb_link_queue__DOT__expect_that__307__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_far_link_reset__303__value);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__307__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__308__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__307__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__308__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__309__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__309__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__309__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel1;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__309__unnamedblk27__DOT__t);
            }
            __Vlabel1: ;
        }
        __Vtask_tb_link_queue__DOT__drain__309__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__309__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__309__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__309__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__309__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__309__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__309__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__309__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__310__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__310__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__309__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__309__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__309__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__309__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__309__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__311__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__311__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__312__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__312__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__312__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__312__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__312__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__312__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__313__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__313__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__314__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__314__address 
                = __Vtask_tb_link_queue__DOT__core_read__313__address;
            __Vtask_tb_link_queue__DOT__core_access__314__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__314__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__314__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__314__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__314__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__314__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__314__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__314__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__314__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__314__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__314__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__314__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__314__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__314__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__314__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__314__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__314__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__314__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__314__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__314__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__314__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__314__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__314__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel2;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__314__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__314__unnamedblk13__DOT__cycle);
                }
                __Vlabel2: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__313__data 
                = __Vtask_tb_link_queue__DOT__core_access__314__data;
            __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__313__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__315__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__315__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__309__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__316__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__316__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__316__clear;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             981);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             984);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__316__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__316__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__316__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__316__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__316__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__317__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__317__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__317__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__317__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__317__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__318__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__317__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__317__offset)));
            __Vtask_tb_link_queue__DOT__link_read__318__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__318__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__318__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__318__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__318__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__318__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__318__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__318__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__318__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__318__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__318__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__318__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__318__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__318__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__318__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__318__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__318__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__318__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel3;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__318__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__318__unnamedblk15__DOT__cycle);
                }
                __Vlabel3: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__317__value 
                = __Vtask_tb_link_queue__DOT__link_read__318__data;
            __Vtask_tb_link_queue__DOT__link_counter__317__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__317__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__317__value)));
            __Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__317__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__317__total;
        __Vtask_tb_link_queue__DOT__link_counter__319__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__319__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__319__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__319__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__319__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__320__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__319__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__319__offset)));
            __Vtask_tb_link_queue__DOT__link_read__320__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__320__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__320__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__320__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__320__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__320__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__320__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__320__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__320__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__320__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__320__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__320__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__320__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__320__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__320__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__320__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__320__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__320__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel4;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__320__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__320__unnamedblk15__DOT__cycle);
                }
                __Vlabel4: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__319__value 
                = __Vtask_tb_link_queue__DOT__link_read__320__data;
            __Vtask_tb_link_queue__DOT__link_counter__319__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__319__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__319__value)));
            __Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__319__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__319__total;
        __Vtask_tb_link_queue__DOT__link_counter__321__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__321__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__321__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__321__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__321__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__322__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__321__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__321__offset)));
            __Vtask_tb_link_queue__DOT__link_read__322__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__322__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__322__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__322__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__322__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__322__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__322__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__322__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__322__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__322__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__322__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__322__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__322__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__322__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__322__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__322__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__322__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__322__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel5;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__322__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__322__unnamedblk15__DOT__cycle);
                }
                __Vlabel5: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__321__value 
                = __Vtask_tb_link_queue__DOT__link_read__322__data;
            __Vtask_tb_link_queue__DOT__link_counter__321__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__321__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__321__value)));
            __Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__321__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__321__total;
        __Vtask_tb_link_queue__DOT__link_counter__323__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__323__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__323__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__323__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__323__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__324__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__323__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__323__offset)));
            __Vtask_tb_link_queue__DOT__link_read__324__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__324__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__324__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__324__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__324__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__324__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__324__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__324__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__324__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__324__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__324__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__324__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__324__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__324__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__324__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__324__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__324__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__324__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel6;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__324__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__324__unnamedblk15__DOT__cycle);
                }
                __Vlabel6: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__323__value 
                = __Vtask_tb_link_queue__DOT__link_read__324__data;
            __Vtask_tb_link_queue__DOT__link_counter__323__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__323__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__323__value)));
            __Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__323__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__323__total;
        __Vtask_tb_link_queue__DOT__link_counter__325__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__325__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__325__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__325__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__325__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__326__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__325__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__325__offset)));
            __Vtask_tb_link_queue__DOT__link_read__326__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__326__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__326__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__326__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__326__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__326__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__326__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__326__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__326__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__326__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__326__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__326__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__326__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__326__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__326__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__326__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__326__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__326__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel7;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__326__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__326__unnamedblk15__DOT__cycle);
                }
                __Vlabel7: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__325__value 
                = __Vtask_tb_link_queue__DOT__link_read__326__data;
            __Vtask_tb_link_queue__DOT__link_counter__325__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__325__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__325__value)));
            __Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__325__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__325__total;
        __Vtask_tb_link_queue__DOT__link_counter__327__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__327__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__327__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__327__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__327__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__328__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__327__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__327__offset)));
            __Vtask_tb_link_queue__DOT__link_read__328__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__328__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__328__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__328__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__328__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__328__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__328__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__328__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__328__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__328__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__328__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__328__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__328__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__328__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__328__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__328__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__328__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__328__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel8;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__328__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__328__unnamedblk15__DOT__cycle);
                }
                __Vlabel8: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__327__value 
                = __Vtask_tb_link_queue__DOT__link_read__328__data;
            __Vtask_tb_link_queue__DOT__link_counter__327__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__327__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__327__value)));
            __Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__327__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__327__total;
        __Vtask_tb_link_queue__DOT__queue_counter__329__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__329__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__329__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__329__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__330__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__329__offset)));
            __Vtask_tb_link_queue__DOT__core_read__330__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__331__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__331__address 
                = __Vtask_tb_link_queue__DOT__core_read__330__address;
            __Vtask_tb_link_queue__DOT__core_access__331__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__331__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__331__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__331__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__331__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__331__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__331__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__331__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__331__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__331__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__331__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__331__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__331__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__331__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__331__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__331__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__331__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__331__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__331__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__331__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__331__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__331__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__331__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel9;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__331__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__331__unnamedblk13__DOT__cycle);
                }
                __Vlabel9: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__330__data 
                = __Vtask_tb_link_queue__DOT__core_access__331__data;
            __Vtask_tb_link_queue__DOT__queue_counter__329__value 
                = __Vtask_tb_link_queue__DOT__core_read__330__data;
            __Vtask_tb_link_queue__DOT__queue_counter__329__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__329__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__329__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__329__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__332__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__332__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__332__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__332__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__332__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__333__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__332__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__332__offset)));
            __Vtask_tb_link_queue__DOT__link_read__333__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__333__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__333__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__333__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__333__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__333__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__333__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__333__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__333__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__333__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__333__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__333__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__333__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__333__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__333__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__333__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__333__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__333__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel10;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__333__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__333__unnamedblk15__DOT__cycle);
                }
                __Vlabel10: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__332__value 
                = __Vtask_tb_link_queue__DOT__link_read__333__data;
            __Vtask_tb_link_queue__DOT__link_counter__332__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__332__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__332__value)));
            __Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__332__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__332__total;
        __Vtask_tb_link_queue__DOT__link_counter__334__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__334__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__334__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__334__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__334__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__335__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__334__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__334__offset)));
            __Vtask_tb_link_queue__DOT__link_read__335__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__335__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__335__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__335__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__335__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__335__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__335__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__335__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__335__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__335__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__335__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__335__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__335__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__335__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__335__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__335__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__335__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__335__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel11;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__335__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__335__unnamedblk15__DOT__cycle);
                }
                __Vlabel11: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__334__value 
                = __Vtask_tb_link_queue__DOT__link_read__335__data;
            __Vtask_tb_link_queue__DOT__link_counter__334__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__334__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__334__value)));
            __Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__334__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__334__total;
        __Vtask_tb_link_queue__DOT__link_counter__336__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__336__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__336__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__336__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__336__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__337__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__336__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__336__offset)));
            __Vtask_tb_link_queue__DOT__link_read__337__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__337__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__337__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__337__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__337__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__337__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__337__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__337__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__337__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__337__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__337__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__337__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__337__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__337__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__337__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__337__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__337__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__337__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel12;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__337__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__337__unnamedblk15__DOT__cycle);
                }
                __Vlabel12: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__336__value 
                = __Vtask_tb_link_queue__DOT__link_read__337__data;
            __Vtask_tb_link_queue__DOT__link_counter__336__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__336__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__336__value)));
            __Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__336__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__336__total;
        __Vtask_tb_link_queue__DOT__link_counter__338__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__338__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__338__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__338__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__338__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__339__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__338__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__338__offset)));
            __Vtask_tb_link_queue__DOT__link_read__339__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__339__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__339__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__339__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__339__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__339__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__339__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__339__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__339__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__339__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__339__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__339__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__339__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__339__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__339__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__339__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__339__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__339__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel13;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__339__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__339__unnamedblk15__DOT__cycle);
                }
                __Vlabel13: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__338__value 
                = __Vtask_tb_link_queue__DOT__link_read__339__data;
            __Vtask_tb_link_queue__DOT__link_counter__338__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__338__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__338__value)));
            __Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__338__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__338__total;
        __Vtask_tb_link_queue__DOT__link_counter__340__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__340__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__340__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__340__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__340__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__341__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__340__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__340__offset)));
            __Vtask_tb_link_queue__DOT__link_read__341__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__341__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__341__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__341__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__341__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__341__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__341__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__341__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__341__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__341__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__341__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__341__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__341__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__341__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__341__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__341__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__341__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__341__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel14;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__341__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__341__unnamedblk15__DOT__cycle);
                }
                __Vlabel14: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__340__value 
                = __Vtask_tb_link_queue__DOT__link_read__341__data;
            __Vtask_tb_link_queue__DOT__link_counter__340__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__340__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__340__value)));
            __Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__340__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__340__total;
        __Vtask_tb_link_queue__DOT__link_counter__342__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__342__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__342__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__342__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__342__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__343__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__342__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__342__offset)));
            __Vtask_tb_link_queue__DOT__link_read__343__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__343__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__343__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__343__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__343__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__343__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__343__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__343__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__343__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__343__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__343__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__343__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__343__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__343__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__343__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__343__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__343__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__343__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel15;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__343__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__343__unnamedblk15__DOT__cycle);
                }
                __Vlabel15: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__342__value 
                = __Vtask_tb_link_queue__DOT__link_read__343__data;
            __Vtask_tb_link_queue__DOT__link_counter__342__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__342__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__342__value)));
            __Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__342__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__342__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__344__message = "the near ring of link 2 was not re-sprayed"s;
        __Vtask_tb_link_queue__DOT__expect_that__344__condition 
            = VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__respray_seen);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__344__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__345__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__344__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__345__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__346__name = "far_link_reset"s;
        VL_WRITEF_NX("  cells %0d, merged %0d, duplicates %0d, re-sprayed %0d, corrupted pairs %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored %0d\n",0,
                     32,vlSelfRef.tb_link_queue__DOT__next_id,
                     32,vlSelfRef.tb_link_queue__DOT__cells_received,
                     32,vlSelfRef.tb_link_queue__DOT__duplicates,
                     32,vlSelfRef.tb_link_queue__DOT__respray_seen,
                     32,(((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                           + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
                          + vlSelfRef.tb_link_queue__DOT__corrupted[2U]) 
                         - vlSelfRef.tb_link_queue__DOT__corrupted_before),
                     64,vlSelfRef.tb_link_queue__DOT__replays,
                     64,vlSelfRef.tb_link_queue__DOT__crc_errors,
                     64,vlSelfRef.tb_link_queue__DOT__sequence_drops,
                     64,vlSelfRef.tb_link_queue__DOT__full_drops,
                     32,vlSelfRef.tb_link_queue__DOT__acks_ignored);
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__reverse_to_send)))) {
            VL_WRITEF_NX("  reverse: cells %0d a link, frames sent %0d, received %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored by the far ends %0d\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__reverse_to_send,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_sent,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_received,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_replays,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_crc_errors,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_full_drops,
                         32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored);
        }
        if (VL_UNLIKELY((vlSelfRef.tb_link_queue__DOT__header_checks))) {
            VL_WRITEF_NX("  headers checked: near %0d (%0d cell frames, %0d with XOFF, %0d with an ack), far %0d (%0d, %0d, %0d)\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[0U],
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[1U]);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__ring_checks)))) {
            VL_WRITEF_NX("  QUEUE_STATUS checked %0d times, oldest cell held after its read %0d cycles\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__ring_checks,
                         64,vlSelfRef.tb_link_queue__DOT__ring_lag_max);
        }
        if ((0U == vlSelfRef.tb_link_queue__DOT__errors)) {
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__346__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__346__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__347__name = "near_link_reset"s;
                        __Vfunc_tb_link_queue__DOT__selected__347__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__347__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__347__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__347__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__347__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__347__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__347__Vfuncout))))) {
        VL_WRITEF_NX("TEST near_link_reset\n",0);
        vlSelfRef.tb_link_queue__DOT__source_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_forward = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0U;
        vlSelfRef.tb_link_queue__DOT__up_skew = 0U;
        vlSelfRef.tb_link_queue__DOT__line_delay = 0x00000078U;
        vlSelfRef.tb_link_queue__DOT__near_merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__header_checks = 1U;
        vlSelfRef.tb_link_queue__DOT__time_period = 0U;
        vlSelfRef.tb_link_queue__DOT__time_hold = 0x00000028U;
        vlSelfRef.tb_link_queue__DOT__header_checks = 0U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0x00000014U;
        __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__350__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__350__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__350__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__350__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__350__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                   - (IData)(1U));
        }
        vlSelfRef.tb_link_queue__DOT__sprayed_to.clear();
        vlSelfRef.tb_link_queue__DOT__resprayed.clear();
        vlSelfRef.tb_link_queue__DOT__received.clear();
        vlSelfRef.tb_link_queue__DOT__last_in_order[0U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[1U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[2U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__errors = 0U;
        vlSelfRef.tb_link_queue__DOT__duplicates = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_received = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_merged = 0U;
        vlSelfRef.tb_link_queue__DOT__respray_seen = 0U;
        vlSelfRef.tb_link_queue__DOT__acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__far_acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__350____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_between_frames = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_checks = 0U;
        vlSelfRef.tb_link_queue__DOT__may_lose_below = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupted_before 
            = ((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
               + vlSelfRef.tb_link_queue__DOT__corrupted[2U]);
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__next_id = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                             "@(posedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1125);
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(vlSelf, 
                                                             "@(posedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16b42__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1128);
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 0U;
        while ((1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
                         & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                            & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready)))))) {
            Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(vlSelf, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))");
            co_await vlSelfRef.__VtrigSched_h652ee879__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1131);
        }
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x00000bb8U;
        while (VL_GTS_III(32, 0x000004b0U, vlSelfRef.tb_link_queue__DOT__next_id)) {
            Vtb_link_queue___024root____VbeforeTrig_hf2b20c6b__0(vlSelf, 
                                                                 "@( (32'sh4b0 <= tb_link_queue.next_id))");
            co_await vlSelfRef.__VtrigSched_hf2b20c6b__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (32'sh4b0 <= tb_link_queue.next_id))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 142);
        }
        vlSelfRef.tb_link_queue__DOT__near_link_reset 
            = (1U | (IData)(vlSelfRef.tb_link_queue__DOT__near_link_reset));
        co_await vlSelfRef.__VdlySched.delay(0x00000000002dc6c0ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                             144);
        vlSelfRef.tb_link_queue__DOT__near_link_reset 
            = (6U & (IData)(vlSelfRef.tb_link_queue__DOT__near_link_reset));
        __Vtask_tb_link_queue__DOT__drain__351__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__351__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__351__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__351__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__351__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel16;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__351__unnamedblk27__DOT__t);
            }
            __Vlabel16: ;
        }
        __Vtask_tb_link_queue__DOT__drain__351__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__351__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__351__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__351__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__351__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__351__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__351__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__351__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__351__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__352__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__352__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__351__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__351__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__351__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__351__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__351__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__353__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__353__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__354__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__354__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__354__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__354__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__354__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__354__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__355__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__355__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__356__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__356__address 
                = __Vtask_tb_link_queue__DOT__core_read__355__address;
            __Vtask_tb_link_queue__DOT__core_access__356__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__356__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__356__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__356__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__356__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__356__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__356__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__356__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__356__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__356__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__356__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__356__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__356__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__356__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__356__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__356__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__356__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__356__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__356__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__356__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__356__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__356__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__356__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel17;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__356__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__356__unnamedblk13__DOT__cycle);
                }
                __Vlabel17: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__355__data 
                = __Vtask_tb_link_queue__DOT__core_access__356__data;
            __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__355__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__357__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__357__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__351__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__358__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__358__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__358__clear;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             981);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             984);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__358__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__358__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__358__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__358__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__358__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__359__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__359__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__359__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__359__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__359__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__360__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__359__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__359__offset)));
            __Vtask_tb_link_queue__DOT__link_read__360__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__360__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__360__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__360__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__360__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__360__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__360__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__360__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__360__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__360__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__360__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__360__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__360__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__360__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__360__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__360__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__360__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__360__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel18;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__360__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__360__unnamedblk15__DOT__cycle);
                }
                __Vlabel18: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__359__value 
                = __Vtask_tb_link_queue__DOT__link_read__360__data;
            __Vtask_tb_link_queue__DOT__link_counter__359__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__359__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__359__value)));
            __Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__359__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__359__total;
        __Vtask_tb_link_queue__DOT__link_counter__361__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__361__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__361__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__361__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__361__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__362__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__361__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__361__offset)));
            __Vtask_tb_link_queue__DOT__link_read__362__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__362__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__362__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__362__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__362__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__362__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__362__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__362__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__362__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__362__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__362__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__362__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__362__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__362__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__362__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__362__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__362__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__362__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel19;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__362__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__362__unnamedblk15__DOT__cycle);
                }
                __Vlabel19: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__361__value 
                = __Vtask_tb_link_queue__DOT__link_read__362__data;
            __Vtask_tb_link_queue__DOT__link_counter__361__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__361__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__361__value)));
            __Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__361__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__361__total;
        __Vtask_tb_link_queue__DOT__link_counter__363__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__363__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__363__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__363__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__363__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__364__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__363__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__363__offset)));
            __Vtask_tb_link_queue__DOT__link_read__364__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__364__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__364__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__364__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__364__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__364__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__364__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__364__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__364__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__364__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__364__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__364__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__364__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__364__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__364__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__364__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__364__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__364__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel20;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__364__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__364__unnamedblk15__DOT__cycle);
                }
                __Vlabel20: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__363__value 
                = __Vtask_tb_link_queue__DOT__link_read__364__data;
            __Vtask_tb_link_queue__DOT__link_counter__363__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__363__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__363__value)));
            __Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__363__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__363__total;
        __Vtask_tb_link_queue__DOT__link_counter__365__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__365__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__365__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__365__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__365__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__366__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__365__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__365__offset)));
            __Vtask_tb_link_queue__DOT__link_read__366__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__366__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__366__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__366__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__366__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__366__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__366__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__366__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__366__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__366__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__366__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__366__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__366__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__366__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__366__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__366__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__366__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__366__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel21;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__366__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__366__unnamedblk15__DOT__cycle);
                }
                __Vlabel21: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__365__value 
                = __Vtask_tb_link_queue__DOT__link_read__366__data;
            __Vtask_tb_link_queue__DOT__link_counter__365__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__365__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__365__value)));
            __Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__365__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__365__total;
        __Vtask_tb_link_queue__DOT__link_counter__367__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__367__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__367__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__367__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__367__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__368__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__367__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__367__offset)));
            __Vtask_tb_link_queue__DOT__link_read__368__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__368__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__368__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__368__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__368__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__368__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__368__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__368__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__368__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__368__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__368__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__368__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__368__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__368__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__368__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__368__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__368__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__368__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel22;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__368__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__368__unnamedblk15__DOT__cycle);
                }
                __Vlabel22: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__367__value 
                = __Vtask_tb_link_queue__DOT__link_read__368__data;
            __Vtask_tb_link_queue__DOT__link_counter__367__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__367__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__367__value)));
            __Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__367__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__367__total;
        __Vtask_tb_link_queue__DOT__link_counter__369__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__369__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__369__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__369__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__369__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__370__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__369__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__369__offset)));
            __Vtask_tb_link_queue__DOT__link_read__370__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__370__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__370__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__370__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__370__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__370__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__370__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__370__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__370__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__370__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__370__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__370__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__370__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__370__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__370__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__370__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__370__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__370__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel23;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__370__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__370__unnamedblk15__DOT__cycle);
                }
                __Vlabel23: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__369__value 
                = __Vtask_tb_link_queue__DOT__link_read__370__data;
            __Vtask_tb_link_queue__DOT__link_counter__369__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__369__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__369__value)));
            __Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__369__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__369__total;
        __Vtask_tb_link_queue__DOT__queue_counter__371__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__371__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__371__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__371__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__372__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__371__offset)));
            __Vtask_tb_link_queue__DOT__core_read__372__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__373__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__373__address 
                = __Vtask_tb_link_queue__DOT__core_read__372__address;
            __Vtask_tb_link_queue__DOT__core_access__373__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__373__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__373__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__373__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__373__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__373__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__373__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__373__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__373__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__373__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__373__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__373__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__373__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__373__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__373__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__373__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__373__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__373__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__373__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__373__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__373__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__373__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__373__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel24;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__373__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__373__unnamedblk13__DOT__cycle);
                }
                __Vlabel24: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__372__data 
                = __Vtask_tb_link_queue__DOT__core_access__373__data;
            __Vtask_tb_link_queue__DOT__queue_counter__371__value 
                = __Vtask_tb_link_queue__DOT__core_read__372__data;
            __Vtask_tb_link_queue__DOT__queue_counter__371__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__371__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__371__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__371__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__374__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__374__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__374__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__374__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__374__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__375__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__374__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__374__offset)));
            __Vtask_tb_link_queue__DOT__link_read__375__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__375__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__375__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__375__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__375__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__375__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__375__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__375__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__375__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__375__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__375__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__375__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__375__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__375__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__375__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__375__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__375__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__375__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel25;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__375__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__375__unnamedblk15__DOT__cycle);
                }
                __Vlabel25: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__374__value 
                = __Vtask_tb_link_queue__DOT__link_read__375__data;
            __Vtask_tb_link_queue__DOT__link_counter__374__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__374__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__374__value)));
            __Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__374__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__374__total;
        __Vtask_tb_link_queue__DOT__link_counter__376__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__376__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__376__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__376__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__376__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__377__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__376__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__376__offset)));
            __Vtask_tb_link_queue__DOT__link_read__377__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__377__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__377__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__377__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__377__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__377__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__377__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__377__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__377__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__377__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__377__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__377__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__377__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__377__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__377__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__377__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__377__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__377__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel26;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__377__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__377__unnamedblk15__DOT__cycle);
                }
                __Vlabel26: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__376__value 
                = __Vtask_tb_link_queue__DOT__link_read__377__data;
            __Vtask_tb_link_queue__DOT__link_counter__376__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__376__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__376__value)));
            __Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__376__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__376__total;
        __Vtask_tb_link_queue__DOT__link_counter__378__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__378__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__378__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__378__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__378__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__379__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__378__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__378__offset)));
            __Vtask_tb_link_queue__DOT__link_read__379__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__379__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__379__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__379__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__379__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__379__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__379__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__379__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__379__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__379__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__379__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__379__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__379__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__379__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__379__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__379__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__379__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__379__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel27;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__379__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__379__unnamedblk15__DOT__cycle);
                }
                __Vlabel27: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__378__value 
                = __Vtask_tb_link_queue__DOT__link_read__379__data;
            __Vtask_tb_link_queue__DOT__link_counter__378__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__378__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__378__value)));
            __Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__378__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__378__total;
        __Vtask_tb_link_queue__DOT__link_counter__380__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__380__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__380__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__380__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__380__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__381__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__380__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__380__offset)));
            __Vtask_tb_link_queue__DOT__link_read__381__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__381__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__381__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__381__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__381__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__381__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__381__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__381__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__381__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__381__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__381__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__381__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__381__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__381__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__381__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__381__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__381__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__381__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel28;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__381__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__381__unnamedblk15__DOT__cycle);
                }
                __Vlabel28: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__380__value 
                = __Vtask_tb_link_queue__DOT__link_read__381__data;
            __Vtask_tb_link_queue__DOT__link_counter__380__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__380__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__380__value)));
            __Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__380__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__380__total;
        __Vtask_tb_link_queue__DOT__link_counter__382__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__382__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__382__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__382__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__382__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__383__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__382__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__382__offset)));
            __Vtask_tb_link_queue__DOT__link_read__383__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__383__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__383__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__383__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__383__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__383__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__383__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__383__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__383__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__383__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__383__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__383__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__383__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__383__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__383__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__383__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__383__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__383__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel29;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__383__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__383__unnamedblk15__DOT__cycle);
                }
                __Vlabel29: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__382__value 
                = __Vtask_tb_link_queue__DOT__link_read__383__data;
            __Vtask_tb_link_queue__DOT__link_counter__382__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__382__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__382__value)));
            __Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__382__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__382__total;
        __Vtask_tb_link_queue__DOT__link_counter__384__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__384__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__384__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__384__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__384__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__385__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__384__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__384__offset)));
            __Vtask_tb_link_queue__DOT__link_read__385__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__385__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__385__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__385__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__385__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__385__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__385__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__385__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__385__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__385__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__385__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__385__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__385__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__385__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__385__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__385__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__385__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__385__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel30;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__385__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__385__unnamedblk15__DOT__cycle);
                }
                __Vlabel30: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__384__value 
                = __Vtask_tb_link_queue__DOT__link_read__385__data;
            __Vtask_tb_link_queue__DOT__link_counter__384__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__384__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__384__value)));
            __Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__384__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__384__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__386__message = "the ring of link 0 was not re-sprayed"s;
        __Vtask_tb_link_queue__DOT__expect_that__386__condition 
            = VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__respray_seen);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__386__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__387__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__386__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__387__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__388__name = "near_link_reset"s;
        VL_WRITEF_NX("  cells %0d, merged %0d, duplicates %0d, re-sprayed %0d, corrupted pairs %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored %0d\n",0,
                     32,vlSelfRef.tb_link_queue__DOT__next_id,
                     32,vlSelfRef.tb_link_queue__DOT__cells_received,
                     32,vlSelfRef.tb_link_queue__DOT__duplicates,
                     32,vlSelfRef.tb_link_queue__DOT__respray_seen,
                     32,(((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                           + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
                          + vlSelfRef.tb_link_queue__DOT__corrupted[2U]) 
                         - vlSelfRef.tb_link_queue__DOT__corrupted_before),
                     64,vlSelfRef.tb_link_queue__DOT__replays,
                     64,vlSelfRef.tb_link_queue__DOT__crc_errors,
                     64,vlSelfRef.tb_link_queue__DOT__sequence_drops,
                     64,vlSelfRef.tb_link_queue__DOT__full_drops,
                     32,vlSelfRef.tb_link_queue__DOT__acks_ignored);
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__reverse_to_send)))) {
            VL_WRITEF_NX("  reverse: cells %0d a link, frames sent %0d, received %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored by the far ends %0d\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__reverse_to_send,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_sent,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_received,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_replays,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_crc_errors,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_full_drops,
                         32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored);
        }
        if (VL_UNLIKELY((vlSelfRef.tb_link_queue__DOT__header_checks))) {
            VL_WRITEF_NX("  headers checked: near %0d (%0d cell frames, %0d with XOFF, %0d with an ack), far %0d (%0d, %0d, %0d)\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[0U],
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[1U]);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__ring_checks)))) {
            VL_WRITEF_NX("  QUEUE_STATUS checked %0d times, oldest cell held after its read %0d cycles\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__ring_checks,
                         64,vlSelfRef.tb_link_queue__DOT__ring_lag_max);
        }
        if ((0U == vlSelfRef.tb_link_queue__DOT__errors)) {
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__388__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__388__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__389__name = "near_core_reset"s;
                        __Vfunc_tb_link_queue__DOT__selected__389__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__389__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__389__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__389__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__389__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__389__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__389__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_near_core_reset__390__value = 0;
        VL_WRITEF_NX("TEST near_core_reset\n",0);
        vlSelfRef.tb_link_queue__DOT__source_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_forward = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0U;
        vlSelfRef.tb_link_queue__DOT__up_skew = 0U;
        vlSelfRef.tb_link_queue__DOT__line_delay = 0x00000078U;
        vlSelfRef.tb_link_queue__DOT__near_merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__header_checks = 1U;
        vlSelfRef.tb_link_queue__DOT__time_period = 0U;
        vlSelfRef.tb_link_queue__DOT__time_hold = 0x00000028U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0x00000014U;
        __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__392__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__392__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__392__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__392__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__392__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                   - (IData)(1U));
        }
        vlSelfRef.tb_link_queue__DOT__sprayed_to.clear();
        vlSelfRef.tb_link_queue__DOT__resprayed.clear();
        vlSelfRef.tb_link_queue__DOT__received.clear();
        vlSelfRef.tb_link_queue__DOT__last_in_order[0U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[1U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[2U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__errors = 0U;
        vlSelfRef.tb_link_queue__DOT__duplicates = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_received = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_merged = 0U;
        vlSelfRef.tb_link_queue__DOT__respray_seen = 0U;
        vlSelfRef.tb_link_queue__DOT__acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__far_acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__392____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_between_frames = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_checks = 0U;
        vlSelfRef.tb_link_queue__DOT__may_lose_below = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupted_before 
            = ((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
               + vlSelfRef.tb_link_queue__DOT__corrupted[2U]);
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__next_id = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                             "@(posedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1125);
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(vlSelf, 
                                                             "@(posedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16b42__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1128);
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 0U;
        while ((1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
                         & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                            & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready)))))) {
            Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(vlSelf, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))");
            co_await vlSelfRef.__VtrigSched_h652ee879__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1131);
        }
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x00000bb8U;
        while (VL_GTS_III(32, 0x000003e8U, vlSelfRef.tb_link_queue__DOT__next_id)) {
            Vtb_link_queue___024root____VbeforeTrig_hf279a518__0(vlSelf, 
                                                                 "@( (32'sh3e8 <= tb_link_queue.next_id))");
            co_await vlSelfRef.__VtrigSched_hf279a518__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (32'sh3e8 <= tb_link_queue.next_id))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 160);
        }
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                             161);
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        co_await vlSelfRef.__VdlySched.delay(0x00000000000f4240ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                             163);
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                             164);
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__may_lose_below 
            = vlSelfRef.tb_link_queue__DOT__next_id;
        __Vtask_tb_link_queue__DOT__core_read__393__address = 0x0410U;
        __Vtask_tb_link_queue__DOT__core_read__393__data = 0;
        __Vtask_tb_link_queue__DOT__core_access__394__write_data = 0U;
        __Vtask_tb_link_queue__DOT__core_access__394__address 
            = __Vtask_tb_link_queue__DOT__core_read__393__address;
        __Vtask_tb_link_queue__DOT__core_access__394__write = 0U;
        __Vtask_tb_link_queue__DOT__core_access__394__data = 0;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             932);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
        vlSelfRef.tb_link_queue__DOT__core_reg_write 
            = __Vtask_tb_link_queue__DOT__core_access__394__write;
        vlSelfRef.tb_link_queue__DOT__core_reg_address 
            = __Vtask_tb_link_queue__DOT__core_access__394__address;
        vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
            = __Vtask_tb_link_queue__DOT__core_access__394__write_data;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             937);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
        __Vtask_tb_link_queue__DOT__core_access__394__data = 0xdeadbeefU;
        __Vtask_tb_link_queue__DOT__core_access__394__unnamedblk13__DOT__cycle = 0U;
        __Vtask_tb_link_queue__DOT__core_access__394__unnamedblk13__DOT__cycle = 0U;
        {
            while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__394__unnamedblk13__DOT__cycle)) {
                if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                        | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                           | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                              | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                 | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                    | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                    __Vtask_tb_link_queue__DOT__core_access__394__data = 0U;
                    __Vtask_tb_link_queue__DOT__core_access__394__data 
                        = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                    __Vtask_tb_link_queue__DOT__core_access__394__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__394__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                    __Vtask_tb_link_queue__DOT__core_access__394__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__394__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                    __Vtask_tb_link_queue__DOT__core_access__394__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__394__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                    __Vtask_tb_link_queue__DOT__core_access__394__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__394__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                    __Vtask_tb_link_queue__DOT__core_access__394__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__394__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                    __Vtask_tb_link_queue__DOT__core_access__394__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__394__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                    goto __Vlabel31;
                }
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     946);
                __Vtask_tb_link_queue__DOT__core_access__394__unnamedblk13__DOT__cycle 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__394__unnamedblk13__DOT__cycle);
            }
            __Vlabel31: ;
        }
        __Vtask_tb_link_queue__DOT__core_read__393__data 
            = __Vtask_tb_link_queue__DOT__core_access__394__data;
        __Vtask_tb_link_queue__DOT__test_near_core_reset__390__value 
            = __Vtask_tb_link_queue__DOT__core_read__393__data;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__395__message = "QUEUE_STATUS gave no answer just after the core reset"s;
        __Vtask_tb_link_queue__DOT__expect_that__395__condition 
            = (0xdeadbeefU != __Vtask_tb_link_queue__DOT__test_near_core_reset__390__value);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__395__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__396__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__395__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__396__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__397__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__397__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__397__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__397__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__397__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel32;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__397__unnamedblk27__DOT__t);
            }
            __Vlabel32: ;
        }
        __Vtask_tb_link_queue__DOT__drain__397__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__397__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__397__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__397__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__397__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__397__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__397__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__397__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__397__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__398__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__398__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__397__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__397__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__397__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__397__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__397__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__399__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__399__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__400__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__400__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__400__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__400__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__400__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__400__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__401__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__401__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__402__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__402__address 
                = __Vtask_tb_link_queue__DOT__core_read__401__address;
            __Vtask_tb_link_queue__DOT__core_access__402__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__402__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__402__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__402__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__402__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__402__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__402__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__402__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__402__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__402__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__402__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__402__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__402__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__402__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__402__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__402__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__402__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__402__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__402__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__402__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__402__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__402__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__402__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel33;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__402__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__402__unnamedblk13__DOT__cycle);
                }
                __Vlabel33: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__401__data 
                = __Vtask_tb_link_queue__DOT__core_access__402__data;
            __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__401__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__403__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__403__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__397__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__404__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__404__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__404__clear;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             981);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             984);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__404__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__404__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__404__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__404__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__404__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__405__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__405__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__405__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__405__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__405__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__406__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__405__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__405__offset)));
            __Vtask_tb_link_queue__DOT__link_read__406__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__406__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__406__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__406__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__406__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__406__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__406__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__406__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__406__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__406__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__406__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__406__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__406__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__406__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__406__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__406__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__406__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__406__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel34;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__406__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__406__unnamedblk15__DOT__cycle);
                }
                __Vlabel34: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__405__value 
                = __Vtask_tb_link_queue__DOT__link_read__406__data;
            __Vtask_tb_link_queue__DOT__link_counter__405__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__405__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__405__value)));
            __Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__405__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__405__total;
        __Vtask_tb_link_queue__DOT__link_counter__407__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__407__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__407__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__407__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__407__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__408__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__407__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__407__offset)));
            __Vtask_tb_link_queue__DOT__link_read__408__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__408__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__408__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__408__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__408__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__408__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__408__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__408__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__408__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__408__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__408__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__408__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__408__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__408__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__408__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__408__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__408__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__408__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel35;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__408__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__408__unnamedblk15__DOT__cycle);
                }
                __Vlabel35: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__407__value 
                = __Vtask_tb_link_queue__DOT__link_read__408__data;
            __Vtask_tb_link_queue__DOT__link_counter__407__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__407__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__407__value)));
            __Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__407__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__407__total;
        __Vtask_tb_link_queue__DOT__link_counter__409__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__409__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__409__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__409__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__409__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__410__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__409__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__409__offset)));
            __Vtask_tb_link_queue__DOT__link_read__410__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__410__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__410__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__410__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__410__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__410__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__410__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__410__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__410__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__410__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__410__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__410__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__410__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__410__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__410__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__410__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__410__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__410__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel36;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__410__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__410__unnamedblk15__DOT__cycle);
                }
                __Vlabel36: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__409__value 
                = __Vtask_tb_link_queue__DOT__link_read__410__data;
            __Vtask_tb_link_queue__DOT__link_counter__409__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__409__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__409__value)));
            __Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__409__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__409__total;
        __Vtask_tb_link_queue__DOT__link_counter__411__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__411__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__411__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__411__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__411__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__412__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__411__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__411__offset)));
            __Vtask_tb_link_queue__DOT__link_read__412__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__412__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__412__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__412__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__412__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__412__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__412__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__412__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__412__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__412__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__412__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__412__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__412__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__412__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__412__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__412__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__412__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__412__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel37;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__412__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__412__unnamedblk15__DOT__cycle);
                }
                __Vlabel37: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__411__value 
                = __Vtask_tb_link_queue__DOT__link_read__412__data;
            __Vtask_tb_link_queue__DOT__link_counter__411__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__411__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__411__value)));
            __Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__411__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__411__total;
        __Vtask_tb_link_queue__DOT__link_counter__413__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__413__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__413__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__413__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__413__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__414__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__413__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__413__offset)));
            __Vtask_tb_link_queue__DOT__link_read__414__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__414__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__414__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__414__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__414__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__414__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__414__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__414__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__414__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__414__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__414__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__414__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__414__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__414__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__414__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__414__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__414__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__414__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel38;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__414__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__414__unnamedblk15__DOT__cycle);
                }
                __Vlabel38: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__413__value 
                = __Vtask_tb_link_queue__DOT__link_read__414__data;
            __Vtask_tb_link_queue__DOT__link_counter__413__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__413__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__413__value)));
            __Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__413__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__413__total;
        __Vtask_tb_link_queue__DOT__link_counter__415__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__415__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__415__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__415__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__415__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__416__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__415__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__415__offset)));
            __Vtask_tb_link_queue__DOT__link_read__416__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__416__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__416__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__416__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__416__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__416__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__416__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__416__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__416__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__416__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__416__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__416__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__416__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__416__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__416__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__416__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__416__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__416__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel39;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__416__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__416__unnamedblk15__DOT__cycle);
                }
                __Vlabel39: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__415__value 
                = __Vtask_tb_link_queue__DOT__link_read__416__data;
            __Vtask_tb_link_queue__DOT__link_counter__415__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__415__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__415__value)));
            __Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__415__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__415__total;
        __Vtask_tb_link_queue__DOT__queue_counter__417__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__417__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__417__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__417__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__418__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__417__offset)));
            __Vtask_tb_link_queue__DOT__core_read__418__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__419__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__419__address 
                = __Vtask_tb_link_queue__DOT__core_read__418__address;
            __Vtask_tb_link_queue__DOT__core_access__419__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__419__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__419__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__419__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__419__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__419__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__419__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__419__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__419__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__419__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__419__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__419__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__419__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__419__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__419__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__419__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__419__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__419__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__419__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__419__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__419__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__419__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__419__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel40;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__419__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__419__unnamedblk13__DOT__cycle);
                }
                __Vlabel40: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__418__data 
                = __Vtask_tb_link_queue__DOT__core_access__419__data;
            __Vtask_tb_link_queue__DOT__queue_counter__417__value 
                = __Vtask_tb_link_queue__DOT__core_read__418__data;
            __Vtask_tb_link_queue__DOT__queue_counter__417__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__417__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__417__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__417__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__420__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__420__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__420__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__420__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__420__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__421__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__420__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__420__offset)));
            __Vtask_tb_link_queue__DOT__link_read__421__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__421__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__421__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__421__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__421__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__421__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__421__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__421__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__421__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__421__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__421__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__421__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__421__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__421__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__421__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__421__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__421__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__421__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel41;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__421__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__421__unnamedblk15__DOT__cycle);
                }
                __Vlabel41: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__420__value 
                = __Vtask_tb_link_queue__DOT__link_read__421__data;
            __Vtask_tb_link_queue__DOT__link_counter__420__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__420__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__420__value)));
            __Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__420__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__420__total;
        __Vtask_tb_link_queue__DOT__link_counter__422__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__422__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__422__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__422__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__422__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__423__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__422__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__422__offset)));
            __Vtask_tb_link_queue__DOT__link_read__423__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__423__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__423__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__423__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__423__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__423__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__423__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__423__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__423__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__423__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__423__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__423__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__423__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__423__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__423__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__423__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__423__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__423__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel42;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__423__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__423__unnamedblk15__DOT__cycle);
                }
                __Vlabel42: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__422__value 
                = __Vtask_tb_link_queue__DOT__link_read__423__data;
            __Vtask_tb_link_queue__DOT__link_counter__422__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__422__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__422__value)));
            __Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__422__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__422__total;
        __Vtask_tb_link_queue__DOT__link_counter__424__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__424__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__424__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__424__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__424__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__425__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__424__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__424__offset)));
            __Vtask_tb_link_queue__DOT__link_read__425__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__425__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__425__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__425__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__425__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__425__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__425__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__425__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__425__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__425__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__425__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__425__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__425__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__425__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__425__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__425__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__425__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__425__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel43;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__425__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__425__unnamedblk15__DOT__cycle);
                }
                __Vlabel43: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__424__value 
                = __Vtask_tb_link_queue__DOT__link_read__425__data;
            __Vtask_tb_link_queue__DOT__link_counter__424__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__424__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__424__value)));
            __Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__424__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__424__total;
        __Vtask_tb_link_queue__DOT__link_counter__426__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__426__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__426__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__426__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__426__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__427__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__426__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__426__offset)));
            __Vtask_tb_link_queue__DOT__link_read__427__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__427__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__427__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__427__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__427__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__427__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__427__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__427__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__427__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__427__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__427__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__427__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__427__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__427__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__427__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__427__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__427__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__427__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel44;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__427__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__427__unnamedblk15__DOT__cycle);
                }
                __Vlabel44: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__426__value 
                = __Vtask_tb_link_queue__DOT__link_read__427__data;
            __Vtask_tb_link_queue__DOT__link_counter__426__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__426__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__426__value)));
            __Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__426__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__426__total;
        __Vtask_tb_link_queue__DOT__link_counter__428__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__428__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__428__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__428__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__428__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__429__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__428__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__428__offset)));
            __Vtask_tb_link_queue__DOT__link_read__429__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__429__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__429__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__429__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__429__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__429__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__429__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__429__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__429__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__429__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__429__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__429__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__429__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__429__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__429__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__429__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__429__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__429__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel45;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__429__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__429__unnamedblk15__DOT__cycle);
                }
                __Vlabel45: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__428__value 
                = __Vtask_tb_link_queue__DOT__link_read__429__data;
            __Vtask_tb_link_queue__DOT__link_counter__428__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__428__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__428__value)));
            __Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__428__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__428__total;
        __Vtask_tb_link_queue__DOT__link_counter__430__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__430__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__430__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__430__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__430__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__431__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__430__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__430__offset)));
            __Vtask_tb_link_queue__DOT__link_read__431__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__431__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__431__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__431__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__431__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__431__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__431__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__431__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__431__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__431__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__431__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__431__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__431__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__431__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__431__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__431__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__431__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__431__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel46;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__431__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__431__unnamedblk15__DOT__cycle);
                }
                __Vlabel46: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__430__value 
                = __Vtask_tb_link_queue__DOT__link_read__431__data;
            __Vtask_tb_link_queue__DOT__link_counter__430__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__430__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__430__value)));
            __Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__430__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__430__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__432__message = "CRC errors without corruption"s;
        __Vtask_tb_link_queue__DOT__expect_that__432__condition 
            = (0ULL == vlSelfRef.tb_link_queue__DOT__crc_errors);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__432__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__433__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__432__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__433__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__434__name = "near_core_reset"s;
        VL_WRITEF_NX("  cells %0d, merged %0d, duplicates %0d, re-sprayed %0d, corrupted pairs %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored %0d\n",0,
                     32,vlSelfRef.tb_link_queue__DOT__next_id,
                     32,vlSelfRef.tb_link_queue__DOT__cells_received,
                     32,vlSelfRef.tb_link_queue__DOT__duplicates,
                     32,vlSelfRef.tb_link_queue__DOT__respray_seen,
                     32,(((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                           + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
                          + vlSelfRef.tb_link_queue__DOT__corrupted[2U]) 
                         - vlSelfRef.tb_link_queue__DOT__corrupted_before),
                     64,vlSelfRef.tb_link_queue__DOT__replays,
                     64,vlSelfRef.tb_link_queue__DOT__crc_errors,
                     64,vlSelfRef.tb_link_queue__DOT__sequence_drops,
                     64,vlSelfRef.tb_link_queue__DOT__full_drops,
                     32,vlSelfRef.tb_link_queue__DOT__acks_ignored);
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__reverse_to_send)))) {
            VL_WRITEF_NX("  reverse: cells %0d a link, frames sent %0d, received %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored by the far ends %0d\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__reverse_to_send,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_sent,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_received,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_replays,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_crc_errors,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_full_drops,
                         32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored);
        }
        if (VL_UNLIKELY((vlSelfRef.tb_link_queue__DOT__header_checks))) {
            VL_WRITEF_NX("  headers checked: near %0d (%0d cell frames, %0d with XOFF, %0d with an ack), far %0d (%0d, %0d, %0d)\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[0U],
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[1U]);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__ring_checks)))) {
            VL_WRITEF_NX("  QUEUE_STATUS checked %0d times, oldest cell held after its read %0d cycles\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__ring_checks,
                         64,vlSelfRef.tb_link_queue__DOT__ring_lag_max);
        }
        if ((0U == vlSelfRef.tb_link_queue__DOT__errors)) {
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__434__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__434__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__435__name = "far_core_reset"s;
                        __Vfunc_tb_link_queue__DOT__selected__435__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__435__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__435__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__435__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__435__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__435__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__435__Vfuncout))))) {
        VL_WRITEF_NX("TEST far_core_reset\n",0);
        vlSelfRef.tb_link_queue__DOT__source_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_forward = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0U;
        vlSelfRef.tb_link_queue__DOT__up_skew = 0U;
        vlSelfRef.tb_link_queue__DOT__line_delay = 0x00000078U;
        vlSelfRef.tb_link_queue__DOT__near_merge_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_gap = 0U;
        vlSelfRef.tb_link_queue__DOT__header_checks = 1U;
        vlSelfRef.tb_link_queue__DOT__time_period = 0U;
        vlSelfRef.tb_link_queue__DOT__time_hold = 0x00000028U;
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0x00000028U;
        __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__438__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__438__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__438__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__438__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__438__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                   - (IData)(1U));
        }
        vlSelfRef.tb_link_queue__DOT__sprayed_to.clear();
        vlSelfRef.tb_link_queue__DOT__resprayed.clear();
        vlSelfRef.tb_link_queue__DOT__received.clear();
        vlSelfRef.tb_link_queue__DOT__last_in_order[0U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[1U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__last_in_order[2U] = 0xffffffffU;
        vlSelfRef.tb_link_queue__DOT__errors = 0U;
        vlSelfRef.tb_link_queue__DOT__duplicates = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_received = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_merged = 0U;
        vlSelfRef.tb_link_queue__DOT__respray_seen = 0U;
        vlSelfRef.tb_link_queue__DOT__acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__far_acks_ignored = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_made[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__near_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__far_commits[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[3U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[4U] = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_words[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_read[5U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__headers_checked[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_headers[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_xoff[1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__frame_acks[1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__438____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_between_frames = 0U;
        vlSelfRef.tb_link_queue__DOT__ring_checks = 0U;
        vlSelfRef.tb_link_queue__DOT__may_lose_below = 0U;
        vlSelfRef.tb_link_queue__DOT__corrupted_before 
            = ((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
               + vlSelfRef.tb_link_queue__DOT__corrupted[2U]);
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0U;
        vlSelfRef.tb_link_queue__DOT__next_id = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                             "@(posedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1125);
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(vlSelf, 
                                                             "@(posedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16b42__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(posedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             1128);
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 0U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 0U;
        while ((1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
                         & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                            & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready)))))) {
            Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(vlSelf, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))");
            co_await vlSelfRef.__VtrigSched_h652ee879__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1131);
        }
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x00000bb8U;
        while (VL_GTS_III(32, 0x000003e8U, vlSelfRef.tb_link_queue__DOT__next_id)) {
            Vtb_link_queue___024root____VbeforeTrig_hf279a518__0(vlSelf, 
                                                                 "@( (32'sh3e8 <= tb_link_queue.next_id))");
            co_await vlSelfRef.__VtrigSched_hf279a518__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (32'sh3e8 <= tb_link_queue.next_id))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 182);
        }
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                             183);
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        co_await vlSelfRef.__VdlySched.delay(0x00000000001e8480ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                             185);
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                             186);
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__439__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__439__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__439__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel47;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__439__unnamedblk27__DOT__t);
            }
            __Vlabel47: ;
        }
        __Vtask_tb_link_queue__DOT__drain__439__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__439__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__439__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__439__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__439__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__439__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__439__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__439__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__440__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__440__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__439__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__439__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__439__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__439__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__439__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__441__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__441__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__442__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__442__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__442__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__442__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__442__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__442__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__443__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__443__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__444__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__444__address 
                = __Vtask_tb_link_queue__DOT__core_read__443__address;
            __Vtask_tb_link_queue__DOT__core_access__444__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__444__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__444__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__444__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__444__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__444__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__444__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__444__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__444__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__444__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__444__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__444__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__444__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__444__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__444__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__444__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__444__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__444__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__444__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__444__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__444__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__444__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__444__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel48;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__444__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__444__unnamedblk13__DOT__cycle);
                }
                __Vlabel48: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__443__data 
                = __Vtask_tb_link_queue__DOT__core_access__444__data;
            __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__443__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__445__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__445__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__439__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__446__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__446__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__446__clear;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             981);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear = 0U;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             984);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__446__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__446__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__446__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__446__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__446__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__447__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__447__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__447__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__447__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__447__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__448__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__447__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__447__offset)));
            __Vtask_tb_link_queue__DOT__link_read__448__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__448__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__448__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__448__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__448__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__448__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__448__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__448__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__448__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__448__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__448__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__448__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__448__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__448__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__448__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__448__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__448__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__448__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel49;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__448__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__448__unnamedblk15__DOT__cycle);
                }
                __Vlabel49: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__447__value 
                = __Vtask_tb_link_queue__DOT__link_read__448__data;
            __Vtask_tb_link_queue__DOT__link_counter__447__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__447__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__447__value)));
            __Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__447__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__447__total;
        __Vtask_tb_link_queue__DOT__link_counter__449__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__449__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__449__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__449__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__449__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__450__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__449__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__449__offset)));
            __Vtask_tb_link_queue__DOT__link_read__450__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__450__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__450__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__450__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__450__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__450__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__450__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__450__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__450__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__450__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__450__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__450__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__450__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__450__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__450__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__450__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__450__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__450__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel50;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__450__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__450__unnamedblk15__DOT__cycle);
                }
                __Vlabel50: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__449__value 
                = __Vtask_tb_link_queue__DOT__link_read__450__data;
            __Vtask_tb_link_queue__DOT__link_counter__449__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__449__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__449__value)));
            __Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__449__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__449__total;
        __Vtask_tb_link_queue__DOT__link_counter__451__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__451__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__451__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__451__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__451__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__452__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__451__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__451__offset)));
            __Vtask_tb_link_queue__DOT__link_read__452__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__452__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__452__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__452__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__452__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__452__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__452__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__452__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__452__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__452__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__452__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__452__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__452__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__452__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__452__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__452__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__452__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__452__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel51;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__452__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__452__unnamedblk15__DOT__cycle);
                }
                __Vlabel51: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__451__value 
                = __Vtask_tb_link_queue__DOT__link_read__452__data;
            __Vtask_tb_link_queue__DOT__link_counter__451__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__451__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__451__value)));
            __Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__451__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__451__total;
        __Vtask_tb_link_queue__DOT__link_counter__453__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__453__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__453__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__453__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__453__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__454__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__453__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__453__offset)));
            __Vtask_tb_link_queue__DOT__link_read__454__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__454__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__454__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__454__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__454__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__454__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__454__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__454__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__454__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__454__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__454__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__454__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__454__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__454__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__454__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__454__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__454__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__454__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel52;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__454__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__454__unnamedblk15__DOT__cycle);
                }
                __Vlabel52: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__453__value 
                = __Vtask_tb_link_queue__DOT__link_read__454__data;
            __Vtask_tb_link_queue__DOT__link_counter__453__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__453__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__453__value)));
            __Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__453__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__453__total;
        __Vtask_tb_link_queue__DOT__link_counter__455__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__455__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__455__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__455__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__455__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__456__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__455__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__455__offset)));
            __Vtask_tb_link_queue__DOT__link_read__456__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__456__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__456__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__456__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__456__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__456__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__456__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__456__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__456__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__456__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__456__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__456__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__456__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__456__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__456__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__456__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__456__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__456__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel53;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__456__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__456__unnamedblk15__DOT__cycle);
                }
                __Vlabel53: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__455__value 
                = __Vtask_tb_link_queue__DOT__link_read__456__data;
            __Vtask_tb_link_queue__DOT__link_counter__455__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__455__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__455__value)));
            __Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__455__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__455__total;
        __Vtask_tb_link_queue__DOT__link_counter__457__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__457__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__457__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__457__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__457__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__458__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__457__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__457__offset)));
            __Vtask_tb_link_queue__DOT__link_read__458__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__458__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__458__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__458__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__458__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__458__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__458__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__458__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__458__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__458__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__458__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__458__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__458__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__458__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__458__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__458__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__458__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__458__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel54;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__458__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__458__unnamedblk15__DOT__cycle);
                }
                __Vlabel54: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__457__value 
                = __Vtask_tb_link_queue__DOT__link_read__458__data;
            __Vtask_tb_link_queue__DOT__link_counter__457__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__457__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__457__value)));
            __Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__457__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__457__total;
        __Vtask_tb_link_queue__DOT__queue_counter__459__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__459__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__459__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__459__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__460__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__459__offset)));
            __Vtask_tb_link_queue__DOT__core_read__460__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__461__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__461__address 
                = __Vtask_tb_link_queue__DOT__core_read__460__address;
            __Vtask_tb_link_queue__DOT__core_access__461__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__461__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__461__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__461__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__461__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__461__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__461__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__461__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__461__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__461__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__461__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__461__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__461__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__461__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__461__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__461__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__461__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__461__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__461__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__461__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__461__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__461__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__461__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel55;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__461__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__461__unnamedblk13__DOT__cycle);
                }
                __Vlabel55: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__460__data 
                = __Vtask_tb_link_queue__DOT__core_access__461__data;
            __Vtask_tb_link_queue__DOT__queue_counter__459__value 
                = __Vtask_tb_link_queue__DOT__core_read__460__data;
            __Vtask_tb_link_queue__DOT__queue_counter__459__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__459__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__459__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__459__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__462__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__462__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__462__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__462__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__462__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__463__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__462__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__462__offset)));
            __Vtask_tb_link_queue__DOT__link_read__463__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__463__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__463__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__463__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__463__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__463__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__463__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__463__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__463__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__463__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__463__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__463__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__463__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__463__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__463__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__463__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__463__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__463__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel56;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__463__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__463__unnamedblk15__DOT__cycle);
                }
                __Vlabel56: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__462__value 
                = __Vtask_tb_link_queue__DOT__link_read__463__data;
            __Vtask_tb_link_queue__DOT__link_counter__462__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__462__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__462__value)));
            __Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__462__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__462__total;
        __Vtask_tb_link_queue__DOT__link_counter__464__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__464__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__464__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__464__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__464__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__465__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__464__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__464__offset)));
            __Vtask_tb_link_queue__DOT__link_read__465__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__465__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__465__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__465__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__465__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__465__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__465__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__465__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__465__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__465__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__465__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__465__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__465__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__465__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__465__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__465__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__465__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__465__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel57;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__465__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__465__unnamedblk15__DOT__cycle);
                }
                __Vlabel57: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__464__value 
                = __Vtask_tb_link_queue__DOT__link_read__465__data;
            __Vtask_tb_link_queue__DOT__link_counter__464__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__464__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__464__value)));
            __Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__464__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__464__total;
        __Vtask_tb_link_queue__DOT__link_counter__466__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__466__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__466__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__466__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__466__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__467__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__466__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__466__offset)));
            __Vtask_tb_link_queue__DOT__link_read__467__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__467__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__467__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__467__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__467__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__467__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__467__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__467__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__467__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__467__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__467__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__467__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__467__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__467__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__467__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__467__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__467__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__467__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel58;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__467__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__467__unnamedblk15__DOT__cycle);
                }
                __Vlabel58: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__466__value 
                = __Vtask_tb_link_queue__DOT__link_read__467__data;
            __Vtask_tb_link_queue__DOT__link_counter__466__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__466__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__466__value)));
            __Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__466__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__466__total;
        __Vtask_tb_link_queue__DOT__link_counter__468__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__468__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__468__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__468__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__468__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__469__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__468__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__468__offset)));
            __Vtask_tb_link_queue__DOT__link_read__469__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__469__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__469__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__469__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__469__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__469__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__469__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__469__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__469__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__469__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__469__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__469__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__469__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__469__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__469__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__469__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__469__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__469__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel59;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__469__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__469__unnamedblk15__DOT__cycle);
                }
                __Vlabel59: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__468__value 
                = __Vtask_tb_link_queue__DOT__link_read__469__data;
            __Vtask_tb_link_queue__DOT__link_counter__468__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__468__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__468__value)));
            __Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__468__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__468__total;
        __Vtask_tb_link_queue__DOT__link_counter__470__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__470__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__470__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__470__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__470__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__471__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__470__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__470__offset)));
            __Vtask_tb_link_queue__DOT__link_read__471__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__471__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__471__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__471__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__471__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__471__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__471__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__471__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__471__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__471__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__471__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__471__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__471__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__471__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__471__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__471__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__471__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__471__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel60;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__471__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__471__unnamedblk15__DOT__cycle);
                }
                __Vlabel60: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__470__value 
                = __Vtask_tb_link_queue__DOT__link_read__471__data;
            __Vtask_tb_link_queue__DOT__link_counter__470__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__470__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__470__value)));
            __Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__470__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__470__total;
        __Vtask_tb_link_queue__DOT__link_counter__472__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__472__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__472__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__472__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__472__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__473__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__472__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__472__offset)));
            __Vtask_tb_link_queue__DOT__link_read__473__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 960);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
            vlSelfRef.tb_link_queue__DOT__link_reg_address 
                = __Vtask_tb_link_queue__DOT__link_read__473__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__473__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__473__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__473__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__473__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__473__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__473__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__473__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__473__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__473__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__473__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__473__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__473__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__473__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__473__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__473__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__473__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel61;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__473__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__473__unnamedblk15__DOT__cycle);
                }
                __Vlabel61: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__472__value 
                = __Vtask_tb_link_queue__DOT__link_read__473__data;
            __Vtask_tb_link_queue__DOT__link_counter__472__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__472__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__472__value)));
            __Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__472__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__472__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__474__message = "the flushed cells were not replayed"s;
        __Vtask_tb_link_queue__DOT__expect_that__474__condition 
            = VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__replays);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__474__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__475__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__474__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__475__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__476__name = "far_core_reset"s;
        VL_WRITEF_NX("  cells %0d, merged %0d, duplicates %0d, re-sprayed %0d, corrupted pairs %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored %0d\n",0,
                     32,vlSelfRef.tb_link_queue__DOT__next_id,
                     32,vlSelfRef.tb_link_queue__DOT__cells_received,
                     32,vlSelfRef.tb_link_queue__DOT__duplicates,
                     32,vlSelfRef.tb_link_queue__DOT__respray_seen,
                     32,(((vlSelfRef.tb_link_queue__DOT__corrupted[0U] 
                           + vlSelfRef.tb_link_queue__DOT__corrupted[1U]) 
                          + vlSelfRef.tb_link_queue__DOT__corrupted[2U]) 
                         - vlSelfRef.tb_link_queue__DOT__corrupted_before),
                     64,vlSelfRef.tb_link_queue__DOT__replays,
                     64,vlSelfRef.tb_link_queue__DOT__crc_errors,
                     64,vlSelfRef.tb_link_queue__DOT__sequence_drops,
                     64,vlSelfRef.tb_link_queue__DOT__full_drops,
                     32,vlSelfRef.tb_link_queue__DOT__acks_ignored);
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__reverse_to_send)))) {
            VL_WRITEF_NX("  reverse: cells %0d a link, frames sent %0d, received %0d, replays %0d, CRC errors %0d, sequence drops %0d, full drops %0d, acks ignored by the far ends %0d\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__reverse_to_send,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_sent,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_frames_received,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_replays,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_crc_errors,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops,
                         64,vlSelfRef.tb_link_queue__DOT__reverse_full_drops,
                         32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored);
        }
        if (VL_UNLIKELY((vlSelfRef.tb_link_queue__DOT__header_checks))) {
            VL_WRITEF_NX("  headers checked: near %0d (%0d cell frames, %0d with XOFF, %0d with an ack), far %0d (%0d, %0d, %0d)\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[0U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[0U],
                         32,vlSelfRef.tb_link_queue__DOT__headers_checked[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_headers[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_xoff[1U],
                         32,vlSelfRef.tb_link_queue__DOT__frame_acks[1U]);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__ring_checks)))) {
            VL_WRITEF_NX("  QUEUE_STATUS checked %0d times, oldest cell held after its read %0d cycles\n",0,
                         32,vlSelfRef.tb_link_queue__DOT__ring_checks,
                         64,vlSelfRef.tb_link_queue__DOT__ring_lag_max);
        }
        if ((0U == vlSelfRef.tb_link_queue__DOT__errors)) {
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__476__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__476__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    co_return;
}
