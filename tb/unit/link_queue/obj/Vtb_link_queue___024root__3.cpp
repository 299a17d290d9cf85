// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_1__0(Vtb_link_queue___024root* vlSelf);
void Vtb_link_queue___024root____VbeforeTrig_h7b6ca5d3__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_2__0(Vtb_link_queue___024root* vlSelf);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__654__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__654__Vfuncout = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_link_enable__655__unnamedblk40__DOT__id;
    __Vtask_tb_link_queue__DOT__test_link_enable__655__unnamedblk40__DOT__id = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__test_link_enable__655__tb_link_queue__DOT__unnamedblk40__DOT__id__Vfirst;
    __Vtask_tb_link_queue__DOT__test_link_enable__655__tb_link_queue__DOT__unnamedblk40__DOT__id__Vfirst = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_link_enable__655__value;
    __Vtask_tb_link_queue__DOT__test_link_enable__655__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1;
    __Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1 = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__657__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__657__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_write__658__address;
    __Vtask_tb_link_queue__DOT__core_write__658__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_write__658__data;
    __Vtask_tb_link_queue__DOT__core_write__658__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__659__write;
    __Vtask_tb_link_queue__DOT__core_access__659__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__659__address;
    __Vtask_tb_link_queue__DOT__core_access__659__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__659__write_data;
    __Vtask_tb_link_queue__DOT__core_access__659__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__659__data;
    __Vtask_tb_link_queue__DOT__core_access__659__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__659__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__659__unnamedblk13__DOT__cycle = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__660__address;
    __Vtask_tb_link_queue__DOT__core_read__660__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__660__data;
    __Vtask_tb_link_queue__DOT__core_read__660__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__661__write;
    __Vtask_tb_link_queue__DOT__core_access__661__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__661__address;
    __Vtask_tb_link_queue__DOT__core_access__661__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__661__write_data;
    __Vtask_tb_link_queue__DOT__core_access__661__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__661__data;
    __Vtask_tb_link_queue__DOT__core_access__661__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__661__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__661__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__662__condition;
    __Vtask_tb_link_queue__DOT__expect_that__662__condition = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__limit_us;
    __Vtask_tb_link_queue__DOT__drain__664__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__664__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__missing;
    __Vtask_tb_link_queue__DOT__drain__664__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__664__lost;
    __Vtask_tb_link_queue__DOT__drain__664__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__668__address;
    __Vtask_tb_link_queue__DOT__core_read__668__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__668__data;
    __Vtask_tb_link_queue__DOT__core_read__668__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__669__write;
    __Vtask_tb_link_queue__DOT__core_access__669__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__669__address;
    __Vtask_tb_link_queue__DOT__core_access__669__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__669__write_data;
    __Vtask_tb_link_queue__DOT__core_access__669__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__669__data;
    __Vtask_tb_link_queue__DOT__core_access__669__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__669__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__669__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__671__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__671__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__671__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__671__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__672__far;
    __Vtask_tb_link_queue__DOT__link_counter__672__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__672__offset;
    __Vtask_tb_link_queue__DOT__link_counter__672__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__672__total;
    __Vtask_tb_link_queue__DOT__link_counter__672__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__672__value;
    __Vtask_tb_link_queue__DOT__link_counter__672__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__673__address;
    __Vtask_tb_link_queue__DOT__link_read__673__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__673__data;
    __Vtask_tb_link_queue__DOT__link_read__673__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__673__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__673__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__674__far;
    __Vtask_tb_link_queue__DOT__link_counter__674__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__674__offset;
    __Vtask_tb_link_queue__DOT__link_counter__674__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__674__total;
    __Vtask_tb_link_queue__DOT__link_counter__674__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__674__value;
    __Vtask_tb_link_queue__DOT__link_counter__674__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__675__address;
    __Vtask_tb_link_queue__DOT__link_read__675__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__675__data;
    __Vtask_tb_link_queue__DOT__link_read__675__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__675__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__675__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__676__far;
    __Vtask_tb_link_queue__DOT__link_counter__676__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__676__offset;
    __Vtask_tb_link_queue__DOT__link_counter__676__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__676__total;
    __Vtask_tb_link_queue__DOT__link_counter__676__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__676__value;
    __Vtask_tb_link_queue__DOT__link_counter__676__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__677__address;
    __Vtask_tb_link_queue__DOT__link_read__677__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__677__data;
    __Vtask_tb_link_queue__DOT__link_read__677__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__677__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__677__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__678__far;
    __Vtask_tb_link_queue__DOT__link_counter__678__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__678__offset;
    __Vtask_tb_link_queue__DOT__link_counter__678__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__678__total;
    __Vtask_tb_link_queue__DOT__link_counter__678__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__678__value;
    __Vtask_tb_link_queue__DOT__link_counter__678__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__679__address;
    __Vtask_tb_link_queue__DOT__link_read__679__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__679__data;
    __Vtask_tb_link_queue__DOT__link_read__679__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__679__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__679__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__680__far;
    __Vtask_tb_link_queue__DOT__link_counter__680__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__680__offset;
    __Vtask_tb_link_queue__DOT__link_counter__680__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__680__total;
    __Vtask_tb_link_queue__DOT__link_counter__680__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__680__value;
    __Vtask_tb_link_queue__DOT__link_counter__680__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__681__address;
    __Vtask_tb_link_queue__DOT__link_read__681__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__681__data;
    __Vtask_tb_link_queue__DOT__link_read__681__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__681__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__681__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__682__far;
    __Vtask_tb_link_queue__DOT__link_counter__682__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__682__offset;
    __Vtask_tb_link_queue__DOT__link_counter__682__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__682__total;
    __Vtask_tb_link_queue__DOT__link_counter__682__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__682__value;
    __Vtask_tb_link_queue__DOT__link_counter__682__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__683__address;
    __Vtask_tb_link_queue__DOT__link_read__683__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__683__data;
    __Vtask_tb_link_queue__DOT__link_read__683__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__683__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__683__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__684__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__684__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__684__total;
    __Vtask_tb_link_queue__DOT__queue_counter__684__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__684__value;
    __Vtask_tb_link_queue__DOT__queue_counter__684__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__685__address;
    __Vtask_tb_link_queue__DOT__core_read__685__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__685__data;
    __Vtask_tb_link_queue__DOT__core_read__685__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__686__write;
    __Vtask_tb_link_queue__DOT__core_access__686__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__686__address;
    __Vtask_tb_link_queue__DOT__core_access__686__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__686__write_data;
    __Vtask_tb_link_queue__DOT__core_access__686__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__686__data;
    __Vtask_tb_link_queue__DOT__core_access__686__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__686__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__686__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__687__far;
    __Vtask_tb_link_queue__DOT__link_counter__687__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__687__offset;
    __Vtask_tb_link_queue__DOT__link_counter__687__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__687__total;
    __Vtask_tb_link_queue__DOT__link_counter__687__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__687__value;
    __Vtask_tb_link_queue__DOT__link_counter__687__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__688__address;
    __Vtask_tb_link_queue__DOT__link_read__688__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__688__data;
    __Vtask_tb_link_queue__DOT__link_read__688__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__688__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__688__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__689__far;
    __Vtask_tb_link_queue__DOT__link_counter__689__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__689__offset;
    __Vtask_tb_link_queue__DOT__link_counter__689__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__689__total;
    __Vtask_tb_link_queue__DOT__link_counter__689__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__689__value;
    __Vtask_tb_link_queue__DOT__link_counter__689__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__690__address;
    __Vtask_tb_link_queue__DOT__link_read__690__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__690__data;
    __Vtask_tb_link_queue__DOT__link_read__690__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__690__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__690__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__691__far;
    __Vtask_tb_link_queue__DOT__link_counter__691__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__691__offset;
    __Vtask_tb_link_queue__DOT__link_counter__691__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__691__total;
    __Vtask_tb_link_queue__DOT__link_counter__691__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__691__value;
    __Vtask_tb_link_queue__DOT__link_counter__691__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__692__address;
    __Vtask_tb_link_queue__DOT__link_read__692__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__692__data;
    __Vtask_tb_link_queue__DOT__link_read__692__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__692__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__692__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__693__far;
    __Vtask_tb_link_queue__DOT__link_counter__693__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__693__offset;
    __Vtask_tb_link_queue__DOT__link_counter__693__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__693__total;
    __Vtask_tb_link_queue__DOT__link_counter__693__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__693__value;
    __Vtask_tb_link_queue__DOT__link_counter__693__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__694__address;
    __Vtask_tb_link_queue__DOT__link_read__694__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__694__data;
    __Vtask_tb_link_queue__DOT__link_read__694__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__694__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__694__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__695__far;
    __Vtask_tb_link_queue__DOT__link_counter__695__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__695__offset;
    __Vtask_tb_link_queue__DOT__link_counter__695__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__695__total;
    __Vtask_tb_link_queue__DOT__link_counter__695__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__695__value;
    __Vtask_tb_link_queue__DOT__link_counter__695__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__696__address;
    __Vtask_tb_link_queue__DOT__link_read__696__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__696__data;
    __Vtask_tb_link_queue__DOT__link_read__696__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__696__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__696__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__697__far;
    __Vtask_tb_link_queue__DOT__link_counter__697__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__697__offset;
    __Vtask_tb_link_queue__DOT__link_counter__697__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__697__total;
    __Vtask_tb_link_queue__DOT__link_counter__697__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__697__value;
    __Vtask_tb_link_queue__DOT__link_counter__697__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__698__address;
    __Vtask_tb_link_queue__DOT__link_read__698__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__698__data;
    __Vtask_tb_link_queue__DOT__link_read__698__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__698__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__698__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__699__condition;
    __Vtask_tb_link_queue__DOT__expect_that__699__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__702__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__702__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__705__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__705__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__713__limit_us;
    __Vtask_tb_link_queue__DOT__wait_traffic__713__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__t;
    __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__t = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done;
    __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__limit_us;
    __Vtask_tb_link_queue__DOT__drain__715__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__715__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__missing;
    __Vtask_tb_link_queue__DOT__drain__715__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__715__lost;
    __Vtask_tb_link_queue__DOT__drain__715__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__719__address;
    __Vtask_tb_link_queue__DOT__core_read__719__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__719__data;
    __Vtask_tb_link_queue__DOT__core_read__719__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__720__write;
    __Vtask_tb_link_queue__DOT__core_access__720__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__720__address;
    __Vtask_tb_link_queue__DOT__core_access__720__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__720__write_data;
    __Vtask_tb_link_queue__DOT__core_access__720__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__720__data;
    __Vtask_tb_link_queue__DOT__core_access__720__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__720__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__720__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__722__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__722__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__722__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__722__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__723__far;
    __Vtask_tb_link_queue__DOT__link_counter__723__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__723__offset;
    __Vtask_tb_link_queue__DOT__link_counter__723__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__723__total;
    __Vtask_tb_link_queue__DOT__link_counter__723__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__723__value;
    __Vtask_tb_link_queue__DOT__link_counter__723__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__724__address;
    __Vtask_tb_link_queue__DOT__link_read__724__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__724__data;
    __Vtask_tb_link_queue__DOT__link_read__724__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__724__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__724__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__725__far;
    __Vtask_tb_link_queue__DOT__link_counter__725__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__725__offset;
    __Vtask_tb_link_queue__DOT__link_counter__725__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__725__total;
    __Vtask_tb_link_queue__DOT__link_counter__725__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__725__value;
    __Vtask_tb_link_queue__DOT__link_counter__725__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__726__address;
    __Vtask_tb_link_queue__DOT__link_read__726__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__726__data;
    __Vtask_tb_link_queue__DOT__link_read__726__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__726__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__726__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__727__far;
    __Vtask_tb_link_queue__DOT__link_counter__727__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__727__offset;
    __Vtask_tb_link_queue__DOT__link_counter__727__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__727__total;
    __Vtask_tb_link_queue__DOT__link_counter__727__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__727__value;
    __Vtask_tb_link_queue__DOT__link_counter__727__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__728__address;
    __Vtask_tb_link_queue__DOT__link_read__728__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__728__data;
    __Vtask_tb_link_queue__DOT__link_read__728__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__728__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__728__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__729__far;
    __Vtask_tb_link_queue__DOT__link_counter__729__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__729__offset;
    __Vtask_tb_link_queue__DOT__link_counter__729__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__729__total;
    __Vtask_tb_link_queue__DOT__link_counter__729__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__729__value;
    __Vtask_tb_link_queue__DOT__link_counter__729__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__730__address;
    __Vtask_tb_link_queue__DOT__link_read__730__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__730__data;
    __Vtask_tb_link_queue__DOT__link_read__730__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__730__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__730__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__731__far;
    __Vtask_tb_link_queue__DOT__link_counter__731__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__731__offset;
    __Vtask_tb_link_queue__DOT__link_counter__731__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__731__total;
    __Vtask_tb_link_queue__DOT__link_counter__731__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__731__value;
    __Vtask_tb_link_queue__DOT__link_counter__731__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__732__address;
    __Vtask_tb_link_queue__DOT__link_read__732__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__732__data;
    __Vtask_tb_link_queue__DOT__link_read__732__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__732__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__732__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__733__far;
    __Vtask_tb_link_queue__DOT__link_counter__733__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__733__offset;
    __Vtask_tb_link_queue__DOT__link_counter__733__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__733__total;
    __Vtask_tb_link_queue__DOT__link_counter__733__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__733__value;
    __Vtask_tb_link_queue__DOT__link_counter__733__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__734__address;
    __Vtask_tb_link_queue__DOT__link_read__734__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__734__data;
    __Vtask_tb_link_queue__DOT__link_read__734__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__734__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__734__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__735__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__735__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__735__total;
    __Vtask_tb_link_queue__DOT__queue_counter__735__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__735__value;
    __Vtask_tb_link_queue__DOT__queue_counter__735__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__736__address;
    __Vtask_tb_link_queue__DOT__core_read__736__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__736__data;
    __Vtask_tb_link_queue__DOT__core_read__736__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__737__write;
    __Vtask_tb_link_queue__DOT__core_access__737__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__737__address;
    __Vtask_tb_link_queue__DOT__core_access__737__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__737__write_data;
    __Vtask_tb_link_queue__DOT__core_access__737__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__737__data;
    __Vtask_tb_link_queue__DOT__core_access__737__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__737__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__737__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__738__far;
    __Vtask_tb_link_queue__DOT__link_counter__738__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__738__offset;
    __Vtask_tb_link_queue__DOT__link_counter__738__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__738__total;
    __Vtask_tb_link_queue__DOT__link_counter__738__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__738__value;
    __Vtask_tb_link_queue__DOT__link_counter__738__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__739__address;
    __Vtask_tb_link_queue__DOT__link_read__739__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__739__data;
    __Vtask_tb_link_queue__DOT__link_read__739__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__739__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__739__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__740__far;
    __Vtask_tb_link_queue__DOT__link_counter__740__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__740__offset;
    __Vtask_tb_link_queue__DOT__link_counter__740__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__740__total;
    __Vtask_tb_link_queue__DOT__link_counter__740__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__740__value;
    __Vtask_tb_link_queue__DOT__link_counter__740__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__741__address;
    __Vtask_tb_link_queue__DOT__link_read__741__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__741__data;
    __Vtask_tb_link_queue__DOT__link_read__741__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__741__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__741__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__742__far;
    __Vtask_tb_link_queue__DOT__link_counter__742__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__742__offset;
    __Vtask_tb_link_queue__DOT__link_counter__742__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__742__total;
    __Vtask_tb_link_queue__DOT__link_counter__742__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__742__value;
    __Vtask_tb_link_queue__DOT__link_counter__742__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__743__address;
    __Vtask_tb_link_queue__DOT__link_read__743__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__743__data;
    __Vtask_tb_link_queue__DOT__link_read__743__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__743__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__743__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__744__far;
    __Vtask_tb_link_queue__DOT__link_counter__744__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__744__offset;
    __Vtask_tb_link_queue__DOT__link_counter__744__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__744__total;
    __Vtask_tb_link_queue__DOT__link_counter__744__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__744__value;
    __Vtask_tb_link_queue__DOT__link_counter__744__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__745__address;
    __Vtask_tb_link_queue__DOT__link_read__745__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__745__data;
    __Vtask_tb_link_queue__DOT__link_read__745__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__745__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__745__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__746__far;
    __Vtask_tb_link_queue__DOT__link_counter__746__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__746__offset;
    __Vtask_tb_link_queue__DOT__link_counter__746__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__746__total;
    __Vtask_tb_link_queue__DOT__link_counter__746__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__746__value;
    __Vtask_tb_link_queue__DOT__link_counter__746__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__747__address;
    __Vtask_tb_link_queue__DOT__link_read__747__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__747__data;
    __Vtask_tb_link_queue__DOT__link_read__747__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__747__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__747__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__748__far;
    __Vtask_tb_link_queue__DOT__link_counter__748__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__748__offset;
    __Vtask_tb_link_queue__DOT__link_counter__748__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__748__total;
    __Vtask_tb_link_queue__DOT__link_counter__748__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__748__value;
    __Vtask_tb_link_queue__DOT__link_counter__748__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__749__address;
    __Vtask_tb_link_queue__DOT__link_read__749__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__749__data;
    __Vtask_tb_link_queue__DOT__link_read__749__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__749__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__749__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__750__condition;
    __Vtask_tb_link_queue__DOT__expect_that__750__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__752__condition;
    __Vtask_tb_link_queue__DOT__expect_that__752__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__754__condition;
    __Vtask_tb_link_queue__DOT__expect_that__754__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__756__condition;
    __Vtask_tb_link_queue__DOT__expect_that__756__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__758__condition;
    __Vtask_tb_link_queue__DOT__expect_that__758__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__760__condition;
    __Vtask_tb_link_queue__DOT__expect_that__760__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__762__condition;
    __Vtask_tb_link_queue__DOT__expect_that__762__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__764__condition;
    __Vtask_tb_link_queue__DOT__expect_that__764__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__767__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__767__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__770__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__770__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__778__limit_us;
    __Vtask_tb_link_queue__DOT__wait_traffic__778__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__t;
    __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__t = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done;
    __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__limit_us;
    __Vtask_tb_link_queue__DOT__drain__780__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__780__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__missing;
    __Vtask_tb_link_queue__DOT__drain__780__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__780__lost;
    __Vtask_tb_link_queue__DOT__drain__780__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__784__address;
    __Vtask_tb_link_queue__DOT__core_read__784__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__784__data;
    __Vtask_tb_link_queue__DOT__core_read__784__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__785__write;
    __Vtask_tb_link_queue__DOT__core_access__785__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__785__address;
    __Vtask_tb_link_queue__DOT__core_access__785__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__785__write_data;
    __Vtask_tb_link_queue__DOT__core_access__785__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__785__data;
    __Vtask_tb_link_queue__DOT__core_access__785__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__785__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__785__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__787__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__787__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__787__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__787__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__788__far;
    __Vtask_tb_link_queue__DOT__link_counter__788__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__788__offset;
    __Vtask_tb_link_queue__DOT__link_counter__788__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__788__total;
    __Vtask_tb_link_queue__DOT__link_counter__788__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__788__value;
    __Vtask_tb_link_queue__DOT__link_counter__788__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__789__address;
    __Vtask_tb_link_queue__DOT__link_read__789__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__789__data;
    __Vtask_tb_link_queue__DOT__link_read__789__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__789__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__789__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__790__far;
    __Vtask_tb_link_queue__DOT__link_counter__790__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__790__offset;
    __Vtask_tb_link_queue__DOT__link_counter__790__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__790__total;
    __Vtask_tb_link_queue__DOT__link_counter__790__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__790__value;
    __Vtask_tb_link_queue__DOT__link_counter__790__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__791__address;
    __Vtask_tb_link_queue__DOT__link_read__791__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__791__data;
    __Vtask_tb_link_queue__DOT__link_read__791__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__791__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__791__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__792__far;
    __Vtask_tb_link_queue__DOT__link_counter__792__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__792__offset;
    __Vtask_tb_link_queue__DOT__link_counter__792__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__792__total;
    __Vtask_tb_link_queue__DOT__link_counter__792__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__792__value;
    __Vtask_tb_link_queue__DOT__link_counter__792__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__793__address;
    __Vtask_tb_link_queue__DOT__link_read__793__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__793__data;
    __Vtask_tb_link_queue__DOT__link_read__793__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__793__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__793__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__794__far;
    __Vtask_tb_link_queue__DOT__link_counter__794__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__794__offset;
    __Vtask_tb_link_queue__DOT__link_counter__794__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__794__total;
    __Vtask_tb_link_queue__DOT__link_counter__794__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__794__value;
    __Vtask_tb_link_queue__DOT__link_counter__794__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__795__address;
    __Vtask_tb_link_queue__DOT__link_read__795__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__795__data;
    __Vtask_tb_link_queue__DOT__link_read__795__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__795__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__795__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__796__far;
    __Vtask_tb_link_queue__DOT__link_counter__796__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__796__offset;
    __Vtask_tb_link_queue__DOT__link_counter__796__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__796__total;
    __Vtask_tb_link_queue__DOT__link_counter__796__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__796__value;
    __Vtask_tb_link_queue__DOT__link_counter__796__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__797__address;
    __Vtask_tb_link_queue__DOT__link_read__797__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__797__data;
    __Vtask_tb_link_queue__DOT__link_read__797__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__797__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__797__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__798__far;
    __Vtask_tb_link_queue__DOT__link_counter__798__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__798__offset;
    __Vtask_tb_link_queue__DOT__link_counter__798__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__798__total;
    __Vtask_tb_link_queue__DOT__link_counter__798__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__798__value;
    __Vtask_tb_link_queue__DOT__link_counter__798__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__799__address;
    __Vtask_tb_link_queue__DOT__link_read__799__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__799__data;
    __Vtask_tb_link_queue__DOT__link_read__799__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__799__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__799__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__800__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__800__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__800__total;
    __Vtask_tb_link_queue__DOT__queue_counter__800__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__800__value;
    __Vtask_tb_link_queue__DOT__queue_counter__800__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__801__address;
    __Vtask_tb_link_queue__DOT__core_read__801__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__801__data;
    __Vtask_tb_link_queue__DOT__core_read__801__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__802__write;
    __Vtask_tb_link_queue__DOT__core_access__802__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__802__address;
    __Vtask_tb_link_queue__DOT__core_access__802__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__802__write_data;
    __Vtask_tb_link_queue__DOT__core_access__802__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__802__data;
    __Vtask_tb_link_queue__DOT__core_access__802__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__802__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__802__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__803__far;
    __Vtask_tb_link_queue__DOT__link_counter__803__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__803__offset;
    __Vtask_tb_link_queue__DOT__link_counter__803__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__803__total;
    __Vtask_tb_link_queue__DOT__link_counter__803__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__803__value;
    __Vtask_tb_link_queue__DOT__link_counter__803__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__804__address;
    __Vtask_tb_link_queue__DOT__link_read__804__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__804__data;
    __Vtask_tb_link_queue__DOT__link_read__804__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__804__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__804__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__805__far;
    __Vtask_tb_link_queue__DOT__link_counter__805__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__805__offset;
    __Vtask_tb_link_queue__DOT__link_counter__805__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__805__total;
    __Vtask_tb_link_queue__DOT__link_counter__805__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__805__value;
    __Vtask_tb_link_queue__DOT__link_counter__805__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__806__address;
    __Vtask_tb_link_queue__DOT__link_read__806__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__806__data;
    __Vtask_tb_link_queue__DOT__link_read__806__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__806__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__806__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__807__far;
    __Vtask_tb_link_queue__DOT__link_counter__807__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__807__offset;
    __Vtask_tb_link_queue__DOT__link_counter__807__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__807__total;
    __Vtask_tb_link_queue__DOT__link_counter__807__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__807__value;
    __Vtask_tb_link_queue__DOT__link_counter__807__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__808__address;
    __Vtask_tb_link_queue__DOT__link_read__808__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__808__data;
    __Vtask_tb_link_queue__DOT__link_read__808__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__808__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__808__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__809__far;
    __Vtask_tb_link_queue__DOT__link_counter__809__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__809__offset;
    __Vtask_tb_link_queue__DOT__link_counter__809__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__809__total;
    __Vtask_tb_link_queue__DOT__link_counter__809__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__809__value;
    __Vtask_tb_link_queue__DOT__link_counter__809__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__810__address;
    __Vtask_tb_link_queue__DOT__link_read__810__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__810__data;
    __Vtask_tb_link_queue__DOT__link_read__810__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__810__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__810__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__811__far;
    __Vtask_tb_link_queue__DOT__link_counter__811__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__811__offset;
    __Vtask_tb_link_queue__DOT__link_counter__811__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__811__total;
    __Vtask_tb_link_queue__DOT__link_counter__811__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__811__value;
    __Vtask_tb_link_queue__DOT__link_counter__811__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__812__address;
    __Vtask_tb_link_queue__DOT__link_read__812__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__812__data;
    __Vtask_tb_link_queue__DOT__link_read__812__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__812__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__812__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__813__far;
    __Vtask_tb_link_queue__DOT__link_counter__813__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__813__offset;
    __Vtask_tb_link_queue__DOT__link_counter__813__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__813__total;
    __Vtask_tb_link_queue__DOT__link_counter__813__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__813__value;
    __Vtask_tb_link_queue__DOT__link_counter__813__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__814__address;
    __Vtask_tb_link_queue__DOT__link_read__814__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__814__data;
    __Vtask_tb_link_queue__DOT__link_read__814__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__814__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__814__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__815__condition;
    __Vtask_tb_link_queue__DOT__expect_that__815__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__817__condition;
    __Vtask_tb_link_queue__DOT__expect_that__817__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__819__condition;
    __Vtask_tb_link_queue__DOT__expect_that__819__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__821__condition;
    __Vtask_tb_link_queue__DOT__expect_that__821__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__824__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__824__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__828__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__828__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__limit_us;
    __Vtask_tb_link_queue__DOT__drain__829__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__829__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__missing;
    __Vtask_tb_link_queue__DOT__drain__829__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__829__lost;
    __Vtask_tb_link_queue__DOT__drain__829__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__833__address;
    __Vtask_tb_link_queue__DOT__core_read__833__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__833__data;
    __Vtask_tb_link_queue__DOT__core_read__833__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__834__write;
    __Vtask_tb_link_queue__DOT__core_access__834__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__834__address;
    __Vtask_tb_link_queue__DOT__core_access__834__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__834__write_data;
    __Vtask_tb_link_queue__DOT__core_access__834__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__834__data;
    __Vtask_tb_link_queue__DOT__core_access__834__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__834__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__834__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__836__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__836__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__836__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__836__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__837__far;
    __Vtask_tb_link_queue__DOT__link_counter__837__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__837__offset;
    __Vtask_tb_link_queue__DOT__link_counter__837__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__837__total;
    __Vtask_tb_link_queue__DOT__link_counter__837__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__837__value;
    __Vtask_tb_link_queue__DOT__link_counter__837__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__838__address;
    __Vtask_tb_link_queue__DOT__link_read__838__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__838__data;
    __Vtask_tb_link_queue__DOT__link_read__838__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__838__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__838__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__839__far;
    __Vtask_tb_link_queue__DOT__link_counter__839__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__839__offset;
    __Vtask_tb_link_queue__DOT__link_counter__839__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__839__total;
    __Vtask_tb_link_queue__DOT__link_counter__839__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__839__value;
    __Vtask_tb_link_queue__DOT__link_counter__839__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__840__address;
    __Vtask_tb_link_queue__DOT__link_read__840__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__840__data;
    __Vtask_tb_link_queue__DOT__link_read__840__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__840__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__840__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__841__far;
    __Vtask_tb_link_queue__DOT__link_counter__841__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__841__offset;
    __Vtask_tb_link_queue__DOT__link_counter__841__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__841__total;
    __Vtask_tb_link_queue__DOT__link_counter__841__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__841__value;
    __Vtask_tb_link_queue__DOT__link_counter__841__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__842__address;
    __Vtask_tb_link_queue__DOT__link_read__842__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__842__data;
    __Vtask_tb_link_queue__DOT__link_read__842__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__842__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__842__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__843__far;
    __Vtask_tb_link_queue__DOT__link_counter__843__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__843__offset;
    __Vtask_tb_link_queue__DOT__link_counter__843__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__843__total;
    __Vtask_tb_link_queue__DOT__link_counter__843__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__843__value;
    __Vtask_tb_link_queue__DOT__link_counter__843__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__844__address;
    __Vtask_tb_link_queue__DOT__link_read__844__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__844__data;
    __Vtask_tb_link_queue__DOT__link_read__844__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__844__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__844__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__845__far;
    __Vtask_tb_link_queue__DOT__link_counter__845__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__845__offset;
    __Vtask_tb_link_queue__DOT__link_counter__845__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__845__total;
    __Vtask_tb_link_queue__DOT__link_counter__845__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__845__value;
    __Vtask_tb_link_queue__DOT__link_counter__845__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__846__address;
    __Vtask_tb_link_queue__DOT__link_read__846__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__846__data;
    __Vtask_tb_link_queue__DOT__link_read__846__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__846__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__846__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__847__far;
    __Vtask_tb_link_queue__DOT__link_counter__847__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__847__offset;
    __Vtask_tb_link_queue__DOT__link_counter__847__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__847__total;
    __Vtask_tb_link_queue__DOT__link_counter__847__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__847__value;
    __Vtask_tb_link_queue__DOT__link_counter__847__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__848__address;
    __Vtask_tb_link_queue__DOT__link_read__848__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__848__data;
    __Vtask_tb_link_queue__DOT__link_read__848__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__848__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__848__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__849__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__849__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__849__total;
    __Vtask_tb_link_queue__DOT__queue_counter__849__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__849__value;
    __Vtask_tb_link_queue__DOT__queue_counter__849__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__850__address;
    __Vtask_tb_link_queue__DOT__core_read__850__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__850__data;
    __Vtask_tb_link_queue__DOT__core_read__850__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__851__write;
    __Vtask_tb_link_queue__DOT__core_access__851__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__851__address;
    __Vtask_tb_link_queue__DOT__core_access__851__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__851__write_data;
    __Vtask_tb_link_queue__DOT__core_access__851__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__851__data;
    __Vtask_tb_link_queue__DOT__core_access__851__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__851__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__851__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__852__far;
    __Vtask_tb_link_queue__DOT__link_counter__852__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__852__offset;
    __Vtask_tb_link_queue__DOT__link_counter__852__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__852__total;
    __Vtask_tb_link_queue__DOT__link_counter__852__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__852__value;
    __Vtask_tb_link_queue__DOT__link_counter__852__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__853__address;
    __Vtask_tb_link_queue__DOT__link_read__853__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__853__data;
    __Vtask_tb_link_queue__DOT__link_read__853__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__853__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__853__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__854__far;
    __Vtask_tb_link_queue__DOT__link_counter__854__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__854__offset;
    __Vtask_tb_link_queue__DOT__link_counter__854__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__854__total;
    __Vtask_tb_link_queue__DOT__link_counter__854__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__854__value;
    __Vtask_tb_link_queue__DOT__link_counter__854__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__855__address;
    __Vtask_tb_link_queue__DOT__link_read__855__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__855__data;
    __Vtask_tb_link_queue__DOT__link_read__855__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__855__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__855__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__856__far;
    __Vtask_tb_link_queue__DOT__link_counter__856__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__856__offset;
    __Vtask_tb_link_queue__DOT__link_counter__856__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__856__total;
    __Vtask_tb_link_queue__DOT__link_counter__856__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__856__value;
    __Vtask_tb_link_queue__DOT__link_counter__856__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__857__address;
    __Vtask_tb_link_queue__DOT__link_read__857__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__857__data;
    __Vtask_tb_link_queue__DOT__link_read__857__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__857__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__857__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__858__far;
    __Vtask_tb_link_queue__DOT__link_counter__858__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__858__offset;
    __Vtask_tb_link_queue__DOT__link_counter__858__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__858__total;
    __Vtask_tb_link_queue__DOT__link_counter__858__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__858__value;
    __Vtask_tb_link_queue__DOT__link_counter__858__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__859__address;
    __Vtask_tb_link_queue__DOT__link_read__859__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__859__data;
    __Vtask_tb_link_queue__DOT__link_read__859__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__859__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__859__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__860__far;
    __Vtask_tb_link_queue__DOT__link_counter__860__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__860__offset;
    __Vtask_tb_link_queue__DOT__link_counter__860__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__860__total;
    __Vtask_tb_link_queue__DOT__link_counter__860__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__860__value;
    __Vtask_tb_link_queue__DOT__link_counter__860__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__861__address;
    __Vtask_tb_link_queue__DOT__link_read__861__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__861__data;
    __Vtask_tb_link_queue__DOT__link_read__861__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__861__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__861__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__862__far;
    __Vtask_tb_link_queue__DOT__link_counter__862__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__862__offset;
    __Vtask_tb_link_queue__DOT__link_counter__862__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__862__total;
    __Vtask_tb_link_queue__DOT__link_counter__862__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__862__value;
    __Vtask_tb_link_queue__DOT__link_counter__862__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__863__address;
    __Vtask_tb_link_queue__DOT__link_read__863__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__863__data;
    __Vtask_tb_link_queue__DOT__link_read__863__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__863__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__863__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__864__condition;
    __Vtask_tb_link_queue__DOT__expect_that__864__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__866__condition;
    __Vtask_tb_link_queue__DOT__expect_that__866__condition = 0;
    // Body
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__654__name = "link_enable"s;
                        __Vfunc_tb_link_queue__DOT__selected__654__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__654__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__654__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__654__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__654__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__654__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__654__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_link_enable__655__unnamedblk40__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__test_link_enable__655__tb_link_queue__DOT__unnamedblk40__DOT__id__Vfirst = 0U;
        __Vtask_tb_link_queue__DOT__test_link_enable__655__value = 0;
        __Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1 = 0U;
        VL_WRITEF_NX("TEST link_enable\n",0);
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
        __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__657__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__657__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__657__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__657__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__657__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__657____Vlvbound_h78e61144__0;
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
        __Vtask_tb_link_queue__DOT__core_write__658__data = 5U;
        __Vtask_tb_link_queue__DOT__core_write__658__address = 0x0104U;
        __Vtask_tb_link_queue__DOT__core_access__659__write_data 
            = __Vtask_tb_link_queue__DOT__core_write__658__data;
        __Vtask_tb_link_queue__DOT__core_access__659__address 
            = __Vtask_tb_link_queue__DOT__core_write__658__address;
        __Vtask_tb_link_queue__DOT__core_access__659__write = 1U;
        __Vtask_tb_link_queue__DOT__core_access__659__data = 0;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             932);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
        vlSelfRef.tb_link_queue__DOT__core_reg_write 
            = __Vtask_tb_link_queue__DOT__core_access__659__write;
        vlSelfRef.tb_link_queue__DOT__core_reg_address 
            = __Vtask_tb_link_queue__DOT__core_access__659__address;
        vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
            = __Vtask_tb_link_queue__DOT__core_access__659__write_data;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             937);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
        __Vtask_tb_link_queue__DOT__core_access__659__data = 0xdeadbeefU;
        __Vtask_tb_link_queue__DOT__core_access__659__unnamedblk13__DOT__cycle = 0U;
        __Vtask_tb_link_queue__DOT__core_access__659__unnamedblk13__DOT__cycle = 0U;
        {
            while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__659__unnamedblk13__DOT__cycle)) {
                if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                        | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                           | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                              | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                 | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                    | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                    __Vtask_tb_link_queue__DOT__core_access__659__data = 0U;
                    __Vtask_tb_link_queue__DOT__core_access__659__data 
                        = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                    __Vtask_tb_link_queue__DOT__core_access__659__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__659__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                    __Vtask_tb_link_queue__DOT__core_access__659__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__659__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                    __Vtask_tb_link_queue__DOT__core_access__659__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__659__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                    __Vtask_tb_link_queue__DOT__core_access__659__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__659__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                    __Vtask_tb_link_queue__DOT__core_access__659__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__659__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                    __Vtask_tb_link_queue__DOT__core_access__659__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__659__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                    goto __Vlabel0;
                }
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     946);
                __Vtask_tb_link_queue__DOT__core_access__659__unnamedblk13__DOT__cycle 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__659__unnamedblk13__DOT__cycle);
            }
            __Vlabel0: ;
        }
        __Vtask_tb_link_queue__DOT__core_read__660__address = 0x0104U;
        __Vtask_tb_link_queue__DOT__core_read__660__data = 0;
        __Vtask_tb_link_queue__DOT__core_access__661__write_data = 0U;
        __Vtask_tb_link_queue__DOT__core_access__661__address 
            = __Vtask_tb_link_queue__DOT__core_read__660__address;
        __Vtask_tb_link_queue__DOT__core_access__661__write = 0U;
        __Vtask_tb_link_queue__DOT__core_access__661__data = 0;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             932);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
        vlSelfRef.tb_link_queue__DOT__core_reg_write 
            = __Vtask_tb_link_queue__DOT__core_access__661__write;
        vlSelfRef.tb_link_queue__DOT__core_reg_address 
            = __Vtask_tb_link_queue__DOT__core_access__661__address;
        vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
            = __Vtask_tb_link_queue__DOT__core_access__661__write_data;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             937);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
        __Vtask_tb_link_queue__DOT__core_access__661__data = 0xdeadbeefU;
        __Vtask_tb_link_queue__DOT__core_access__661__unnamedblk13__DOT__cycle = 0U;
        __Vtask_tb_link_queue__DOT__core_access__661__unnamedblk13__DOT__cycle = 0U;
        {
            while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__661__unnamedblk13__DOT__cycle)) {
                if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                        | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                           | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                              | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                 | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                    | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                    __Vtask_tb_link_queue__DOT__core_access__661__data = 0U;
                    __Vtask_tb_link_queue__DOT__core_access__661__data 
                        = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                    __Vtask_tb_link_queue__DOT__core_access__661__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__661__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                    __Vtask_tb_link_queue__DOT__core_access__661__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__661__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                    __Vtask_tb_link_queue__DOT__core_access__661__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__661__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                    __Vtask_tb_link_queue__DOT__core_access__661__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__661__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                    __Vtask_tb_link_queue__DOT__core_access__661__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__661__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                    __Vtask_tb_link_queue__DOT__core_access__661__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__661__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                    goto __Vlabel1;
                }
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     946);
                __Vtask_tb_link_queue__DOT__core_access__661__unnamedblk13__DOT__cycle 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__661__unnamedblk13__DOT__cycle);
            }
            __Vlabel1: ;
        }
        __Vtask_tb_link_queue__DOT__core_read__660__data 
            = __Vtask_tb_link_queue__DOT__core_access__661__data;
        __Vtask_tb_link_queue__DOT__test_link_enable__655__value 
            = __Vtask_tb_link_queue__DOT__core_read__660__data;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__662__message 
            = VL_SFORMATF_N_NX("LINK_ENABLE reads %x",0,
                               32,__Vtask_tb_link_queue__DOT__test_link_enable__655__value) ;
        __Vtask_tb_link_queue__DOT__expect_that__662__condition 
            = (5U == __Vtask_tb_link_queue__DOT__test_link_enable__655__value);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__662__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__663__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__662__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__663__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x000003e8U;
        __Vtask_tb_link_queue__DOT__drain__664__limit_us = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__drain__664__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__664__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__664__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__664__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel2;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__664__unnamedblk27__DOT__t);
            }
            __Vlabel2: ;
        }
        __Vtask_tb_link_queue__DOT__drain__664__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__664__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__664__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__664__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__664__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__664__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__664__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__664__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__664__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__665__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__665__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__664__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__664__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__664__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__664__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__664__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__666__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__666__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__667__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__667__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__667__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__667__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__667__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__667__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__668__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__668__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__669__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__669__address 
                = __Vtask_tb_link_queue__DOT__core_read__668__address;
            __Vtask_tb_link_queue__DOT__core_access__669__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__669__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__669__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__669__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__669__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__669__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__669__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__669__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__669__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__669__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__669__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__669__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__669__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__669__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__669__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__669__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__669__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__669__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__669__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__669__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__669__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__669__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__669__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel3;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__669__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__669__unnamedblk13__DOT__cycle);
                }
                __Vlabel3: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__668__data 
                = __Vtask_tb_link_queue__DOT__core_access__669__data;
            __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__668__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__670__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__670__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__664__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__671__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__671__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__671__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__671__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__671__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__671__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__671__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__671__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__672__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__672__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__672__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__672__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__672__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__673__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__672__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__672__offset)));
            __Vtask_tb_link_queue__DOT__link_read__673__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__673__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__673__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__673__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__673__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__673__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__673__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__673__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__673__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__673__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__673__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__673__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__673__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__673__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__673__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__673__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__673__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__673__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__673__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__673__unnamedblk15__DOT__cycle);
                }
                __Vlabel4: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__672__value 
                = __Vtask_tb_link_queue__DOT__link_read__673__data;
            __Vtask_tb_link_queue__DOT__link_counter__672__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__672__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__672__value)));
            __Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__672__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__672__total;
        __Vtask_tb_link_queue__DOT__link_counter__674__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__674__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__674__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__674__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__674__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__675__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__674__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__674__offset)));
            __Vtask_tb_link_queue__DOT__link_read__675__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__675__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__675__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__675__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__675__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__675__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__675__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__675__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__675__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__675__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__675__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__675__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__675__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__675__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__675__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__675__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__675__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__675__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__675__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__675__unnamedblk15__DOT__cycle);
                }
                __Vlabel5: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__674__value 
                = __Vtask_tb_link_queue__DOT__link_read__675__data;
            __Vtask_tb_link_queue__DOT__link_counter__674__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__674__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__674__value)));
            __Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__674__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__674__total;
        __Vtask_tb_link_queue__DOT__link_counter__676__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__676__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__676__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__676__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__676__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__677__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__676__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__676__offset)));
            __Vtask_tb_link_queue__DOT__link_read__677__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__677__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__677__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__677__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__677__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__677__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__677__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__677__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__677__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__677__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__677__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__677__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__677__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__677__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__677__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__677__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__677__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__677__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__677__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__677__unnamedblk15__DOT__cycle);
                }
                __Vlabel6: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__676__value 
                = __Vtask_tb_link_queue__DOT__link_read__677__data;
            __Vtask_tb_link_queue__DOT__link_counter__676__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__676__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__676__value)));
            __Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__676__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__676__total;
        __Vtask_tb_link_queue__DOT__link_counter__678__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__678__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__678__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__678__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__678__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__679__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__678__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__678__offset)));
            __Vtask_tb_link_queue__DOT__link_read__679__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__679__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__679__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__679__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__679__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__679__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__679__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__679__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__679__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__679__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__679__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__679__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__679__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__679__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__679__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__679__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__679__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__679__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__679__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__679__unnamedblk15__DOT__cycle);
                }
                __Vlabel7: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__678__value 
                = __Vtask_tb_link_queue__DOT__link_read__679__data;
            __Vtask_tb_link_queue__DOT__link_counter__678__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__678__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__678__value)));
            __Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__678__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__678__total;
        __Vtask_tb_link_queue__DOT__link_counter__680__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__680__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__680__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__680__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__680__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__681__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__680__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__680__offset)));
            __Vtask_tb_link_queue__DOT__link_read__681__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__681__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__681__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__681__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__681__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__681__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__681__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__681__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__681__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__681__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__681__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__681__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__681__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__681__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__681__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__681__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__681__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__681__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__681__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__681__unnamedblk15__DOT__cycle);
                }
                __Vlabel8: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__680__value 
                = __Vtask_tb_link_queue__DOT__link_read__681__data;
            __Vtask_tb_link_queue__DOT__link_counter__680__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__680__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__680__value)));
            __Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__680__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__680__total;
        __Vtask_tb_link_queue__DOT__link_counter__682__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__682__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__682__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__682__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__682__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__683__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__682__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__682__offset)));
            __Vtask_tb_link_queue__DOT__link_read__683__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__683__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__683__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__683__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__683__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__683__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__683__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__683__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__683__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__683__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__683__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__683__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__683__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__683__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__683__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__683__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__683__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__683__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel9;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__683__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__683__unnamedblk15__DOT__cycle);
                }
                __Vlabel9: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__682__value 
                = __Vtask_tb_link_queue__DOT__link_read__683__data;
            __Vtask_tb_link_queue__DOT__link_counter__682__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__682__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__682__value)));
            __Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__682__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__682__total;
        __Vtask_tb_link_queue__DOT__queue_counter__684__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__684__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__684__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__684__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__685__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__684__offset)));
            __Vtask_tb_link_queue__DOT__core_read__685__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__686__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__686__address 
                = __Vtask_tb_link_queue__DOT__core_read__685__address;
            __Vtask_tb_link_queue__DOT__core_access__686__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__686__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__686__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__686__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__686__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__686__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__686__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__686__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__686__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__686__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__686__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__686__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__686__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__686__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__686__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__686__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__686__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__686__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__686__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__686__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__686__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__686__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__686__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel10;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__686__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__686__unnamedblk13__DOT__cycle);
                }
                __Vlabel10: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__685__data 
                = __Vtask_tb_link_queue__DOT__core_access__686__data;
            __Vtask_tb_link_queue__DOT__queue_counter__684__value 
                = __Vtask_tb_link_queue__DOT__core_read__685__data;
            __Vtask_tb_link_queue__DOT__queue_counter__684__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__684__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__684__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__684__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__687__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__687__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__687__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__687__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__687__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__688__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__687__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__687__offset)));
            __Vtask_tb_link_queue__DOT__link_read__688__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__688__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__688__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__688__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__688__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__688__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__688__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__688__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__688__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__688__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__688__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__688__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__688__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__688__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__688__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__688__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__688__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__688__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__688__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__688__unnamedblk15__DOT__cycle);
                }
                __Vlabel11: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__687__value 
                = __Vtask_tb_link_queue__DOT__link_read__688__data;
            __Vtask_tb_link_queue__DOT__link_counter__687__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__687__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__687__value)));
            __Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__687__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__687__total;
        __Vtask_tb_link_queue__DOT__link_counter__689__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__689__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__689__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__689__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__689__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__690__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__689__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__689__offset)));
            __Vtask_tb_link_queue__DOT__link_read__690__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__690__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__690__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__690__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__690__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__690__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__690__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__690__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__690__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__690__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__690__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__690__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__690__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__690__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__690__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__690__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__690__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__690__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__690__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__690__unnamedblk15__DOT__cycle);
                }
                __Vlabel12: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__689__value 
                = __Vtask_tb_link_queue__DOT__link_read__690__data;
            __Vtask_tb_link_queue__DOT__link_counter__689__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__689__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__689__value)));
            __Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__689__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__689__total;
        __Vtask_tb_link_queue__DOT__link_counter__691__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__691__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__691__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__691__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__691__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__692__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__691__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__691__offset)));
            __Vtask_tb_link_queue__DOT__link_read__692__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__692__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__692__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__692__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__692__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__692__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__692__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__692__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__692__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__692__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__692__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__692__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__692__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__692__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__692__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__692__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__692__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__692__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__692__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__692__unnamedblk15__DOT__cycle);
                }
                __Vlabel13: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__691__value 
                = __Vtask_tb_link_queue__DOT__link_read__692__data;
            __Vtask_tb_link_queue__DOT__link_counter__691__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__691__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__691__value)));
            __Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__691__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__691__total;
        __Vtask_tb_link_queue__DOT__link_counter__693__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__693__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__693__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__693__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__693__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__694__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__693__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__693__offset)));
            __Vtask_tb_link_queue__DOT__link_read__694__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__694__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__694__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__694__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__694__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__694__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__694__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__694__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__694__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__694__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__694__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__694__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__694__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__694__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__694__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__694__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__694__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__694__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__694__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__694__unnamedblk15__DOT__cycle);
                }
                __Vlabel14: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__693__value 
                = __Vtask_tb_link_queue__DOT__link_read__694__data;
            __Vtask_tb_link_queue__DOT__link_counter__693__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__693__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__693__value)));
            __Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__693__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__693__total;
        __Vtask_tb_link_queue__DOT__link_counter__695__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__695__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__695__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__695__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__695__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__696__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__695__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__695__offset)));
            __Vtask_tb_link_queue__DOT__link_read__696__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__696__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__696__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__696__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__696__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__696__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__696__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__696__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__696__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__696__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__696__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__696__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__696__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__696__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__696__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__696__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__696__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__696__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__696__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__696__unnamedblk15__DOT__cycle);
                }
                __Vlabel15: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__695__value 
                = __Vtask_tb_link_queue__DOT__link_read__696__data;
            __Vtask_tb_link_queue__DOT__link_counter__695__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__695__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__695__value)));
            __Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__695__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__695__total;
        __Vtask_tb_link_queue__DOT__link_counter__697__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__697__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__697__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__697__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__697__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__698__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__697__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__697__offset)));
            __Vtask_tb_link_queue__DOT__link_read__698__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__698__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__698__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__698__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__698__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__698__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__698__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__698__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__698__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__698__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__698__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__698__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__698__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__698__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__698__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__698__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__698__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__698__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel16;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__698__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__698__unnamedblk15__DOT__cycle);
                }
                __Vlabel16: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__697__value 
                = __Vtask_tb_link_queue__DOT__link_read__698__data;
            __Vtask_tb_link_queue__DOT__link_counter__697__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__697__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__697__value)));
            __Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__697__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__697__total;
        __Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1 = 0U;
        if ((0U != vlSelfRef.tb_link_queue__DOT__sprayed_to.first(__Vtask_tb_link_queue__DOT__test_link_enable__655__unnamedblk40__DOT__id))) {
            __Vtask_tb_link_queue__DOT__test_link_enable__655__tb_link_queue__DOT__unnamedblk40__DOT__id__Vfirst = 1U;
            while (((IData)(__Vtask_tb_link_queue__DOT__test_link_enable__655__tb_link_queue__DOT__unnamedblk40__DOT__id__Vfirst) 
                    || (0U != vlSelfRef.tb_link_queue__DOT__sprayed_to.next(__Vtask_tb_link_queue__DOT__test_link_enable__655__unnamedblk40__DOT__id)))) {
                __Vtask_tb_link_queue__DOT__test_link_enable__655__tb_link_queue__DOT__unnamedblk40__DOT__id__Vfirst = 0U;
                if ((1U == vlSelfRef.tb_link_queue__DOT__sprayed_to
                     .at(__Vtask_tb_link_queue__DOT__test_link_enable__655__unnamedblk40__DOT__id))) {
                    __Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1);
                }
            }
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__699__message 
            = VL_SFORMATF_N_NX("%0d cells went to the disabled link",0,
                               32,__Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1) ;
        __Vtask_tb_link_queue__DOT__expect_that__699__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_link_enable__655__on_link_1);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__699__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__700__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__699__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__700__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__701__name = "link_enable"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__701__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__701__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__702__name = "two_way"s;
                        __Vfunc_tb_link_queue__DOT__selected__702__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__702__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__702__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__702__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__702__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__702__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__702__Vfuncout))))) {
        VL_WRITEF_NX("TEST two_way\n",0);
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
        __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__705__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__705__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__705__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__705__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__705__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__705____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0x000003e8U;
        vlSelfRef.tb_link_queue__DOT__ring_polling = 1U;
        Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_1__0(vlSelf);
        __Vtask_tb_link_queue__DOT__wait_traffic__713__limit_us = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__wait_traffic__713__limit_us))) {
                __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done = 0U;
                __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = (vlSelfRef.tb_link_queue__DOT__next_id 
                       == vlSelfRef.tb_link_queue__DOT__cells_to_send);
                __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                if (__Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__unnamedblk42__DOT__done) {
                    goto __Vlabel17;
                }
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                     300);
                __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__wait_traffic__713__unnamedblk41__DOT__t);
            }
            __Vlabel17: ;
        }
        vlSelfRef.tb_link_queue__DOT__ring_polling = 0U;
        while (vlSelfRef.tb_link_queue__DOT__ring_poller_busy) {
            Vtb_link_queue___024root____VbeforeTrig_h7b6ca5d3__0(vlSelf, 
                                                                 "@( (~ tb_link_queue.ring_poller_busy))");
            co_await vlSelfRef.__VtrigSched_h7b6ca5d3__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (~ tb_link_queue.ring_poller_busy))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1067);
        }
        __Vtask_tb_link_queue__DOT__drain__715__limit_us = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__drain__715__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__715__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__715__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__715__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel18;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__715__unnamedblk27__DOT__t);
            }
            __Vlabel18: ;
        }
        __Vtask_tb_link_queue__DOT__drain__715__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__715__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__715__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__715__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__715__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__715__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__715__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__715__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__715__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__716__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__716__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__715__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__715__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__715__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__715__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__715__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__717__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__717__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__718__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__718__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__718__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__718__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__718__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__718__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__719__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__719__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__720__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__720__address 
                = __Vtask_tb_link_queue__DOT__core_read__719__address;
            __Vtask_tb_link_queue__DOT__core_access__720__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__720__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__720__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__720__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__720__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__720__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__720__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__720__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__720__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__720__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__720__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__720__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__720__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__720__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__720__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__720__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__720__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__720__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__720__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__720__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__720__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__720__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__720__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel19;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__720__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__720__unnamedblk13__DOT__cycle);
                }
                __Vlabel19: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__719__data 
                = __Vtask_tb_link_queue__DOT__core_access__720__data;
            __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__719__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__721__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__721__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__715__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__722__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__722__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__722__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__722__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__722__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__722__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__722__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__722__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__723__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__723__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__723__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__723__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__723__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__724__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__723__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__723__offset)));
            __Vtask_tb_link_queue__DOT__link_read__724__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__724__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__724__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__724__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__724__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__724__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__724__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__724__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__724__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__724__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__724__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__724__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__724__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__724__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__724__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__724__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__724__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__724__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__724__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__724__unnamedblk15__DOT__cycle);
                }
                __Vlabel20: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__723__value 
                = __Vtask_tb_link_queue__DOT__link_read__724__data;
            __Vtask_tb_link_queue__DOT__link_counter__723__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__723__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__723__value)));
            __Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__723__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__723__total;
        __Vtask_tb_link_queue__DOT__link_counter__725__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__725__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__725__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__725__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__725__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__726__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__725__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__725__offset)));
            __Vtask_tb_link_queue__DOT__link_read__726__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__726__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__726__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__726__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__726__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__726__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__726__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__726__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__726__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__726__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__726__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__726__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__726__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__726__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__726__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__726__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__726__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__726__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__726__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__726__unnamedblk15__DOT__cycle);
                }
                __Vlabel21: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__725__value 
                = __Vtask_tb_link_queue__DOT__link_read__726__data;
            __Vtask_tb_link_queue__DOT__link_counter__725__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__725__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__725__value)));
            __Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__725__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__725__total;
        __Vtask_tb_link_queue__DOT__link_counter__727__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__727__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__727__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__727__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__727__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__728__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__727__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__727__offset)));
            __Vtask_tb_link_queue__DOT__link_read__728__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__728__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__728__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__728__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__728__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__728__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__728__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__728__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__728__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__728__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__728__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__728__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__728__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__728__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__728__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__728__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__728__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__728__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__728__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__728__unnamedblk15__DOT__cycle);
                }
                __Vlabel22: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__727__value 
                = __Vtask_tb_link_queue__DOT__link_read__728__data;
            __Vtask_tb_link_queue__DOT__link_counter__727__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__727__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__727__value)));
            __Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__727__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__727__total;
        __Vtask_tb_link_queue__DOT__link_counter__729__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__729__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__729__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__729__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__729__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__730__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__729__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__729__offset)));
            __Vtask_tb_link_queue__DOT__link_read__730__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__730__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__730__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__730__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__730__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__730__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__730__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__730__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__730__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__730__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__730__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__730__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__730__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__730__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__730__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__730__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__730__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__730__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__730__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__730__unnamedblk15__DOT__cycle);
                }
                __Vlabel23: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__729__value 
                = __Vtask_tb_link_queue__DOT__link_read__730__data;
            __Vtask_tb_link_queue__DOT__link_counter__729__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__729__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__729__value)));
            __Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__729__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__729__total;
        __Vtask_tb_link_queue__DOT__link_counter__731__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__731__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__731__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__731__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__731__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__732__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__731__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__731__offset)));
            __Vtask_tb_link_queue__DOT__link_read__732__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__732__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__732__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__732__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__732__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__732__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__732__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__732__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__732__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__732__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__732__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__732__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__732__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__732__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__732__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__732__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__732__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__732__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel24;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__732__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__732__unnamedblk15__DOT__cycle);
                }
                __Vlabel24: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__731__value 
                = __Vtask_tb_link_queue__DOT__link_read__732__data;
            __Vtask_tb_link_queue__DOT__link_counter__731__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__731__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__731__value)));
            __Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__731__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__731__total;
        __Vtask_tb_link_queue__DOT__link_counter__733__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__733__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__733__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__733__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__733__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__734__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__733__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__733__offset)));
            __Vtask_tb_link_queue__DOT__link_read__734__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__734__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__734__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__734__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__734__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__734__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__734__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__734__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__734__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__734__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__734__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__734__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__734__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__734__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__734__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__734__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__734__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__734__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__734__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__734__unnamedblk15__DOT__cycle);
                }
                __Vlabel25: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__733__value 
                = __Vtask_tb_link_queue__DOT__link_read__734__data;
            __Vtask_tb_link_queue__DOT__link_counter__733__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__733__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__733__value)));
            __Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__733__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__733__total;
        __Vtask_tb_link_queue__DOT__queue_counter__735__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__735__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__735__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__735__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__736__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__735__offset)));
            __Vtask_tb_link_queue__DOT__core_read__736__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__737__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__737__address 
                = __Vtask_tb_link_queue__DOT__core_read__736__address;
            __Vtask_tb_link_queue__DOT__core_access__737__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__737__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__737__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__737__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__737__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__737__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__737__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__737__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__737__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__737__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__737__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__737__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__737__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__737__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__737__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__737__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__737__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__737__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__737__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__737__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__737__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__737__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__737__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel26;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__737__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__737__unnamedblk13__DOT__cycle);
                }
                __Vlabel26: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__736__data 
                = __Vtask_tb_link_queue__DOT__core_access__737__data;
            __Vtask_tb_link_queue__DOT__queue_counter__735__value 
                = __Vtask_tb_link_queue__DOT__core_read__736__data;
            __Vtask_tb_link_queue__DOT__queue_counter__735__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__735__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__735__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__735__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__738__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__738__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__738__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__738__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__738__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__739__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__738__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__738__offset)));
            __Vtask_tb_link_queue__DOT__link_read__739__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__739__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__739__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__739__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__739__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__739__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__739__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__739__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__739__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__739__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__739__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__739__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__739__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__739__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__739__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__739__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__739__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__739__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__739__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__739__unnamedblk15__DOT__cycle);
                }
                __Vlabel27: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__738__value 
                = __Vtask_tb_link_queue__DOT__link_read__739__data;
            __Vtask_tb_link_queue__DOT__link_counter__738__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__738__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__738__value)));
            __Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__738__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__738__total;
        __Vtask_tb_link_queue__DOT__link_counter__740__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__740__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__740__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__740__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__740__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__741__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__740__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__740__offset)));
            __Vtask_tb_link_queue__DOT__link_read__741__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__741__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__741__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__741__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__741__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__741__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__741__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__741__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__741__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__741__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__741__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__741__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__741__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__741__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__741__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__741__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__741__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__741__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__741__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__741__unnamedblk15__DOT__cycle);
                }
                __Vlabel28: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__740__value 
                = __Vtask_tb_link_queue__DOT__link_read__741__data;
            __Vtask_tb_link_queue__DOT__link_counter__740__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__740__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__740__value)));
            __Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__740__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__740__total;
        __Vtask_tb_link_queue__DOT__link_counter__742__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__742__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__742__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__742__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__742__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__743__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__742__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__742__offset)));
            __Vtask_tb_link_queue__DOT__link_read__743__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__743__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__743__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__743__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__743__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__743__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__743__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__743__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__743__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__743__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__743__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__743__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__743__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__743__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__743__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__743__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__743__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__743__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__743__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__743__unnamedblk15__DOT__cycle);
                }
                __Vlabel29: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__742__value 
                = __Vtask_tb_link_queue__DOT__link_read__743__data;
            __Vtask_tb_link_queue__DOT__link_counter__742__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__742__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__742__value)));
            __Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__742__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__742__total;
        __Vtask_tb_link_queue__DOT__link_counter__744__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__744__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__744__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__744__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__744__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__745__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__744__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__744__offset)));
            __Vtask_tb_link_queue__DOT__link_read__745__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__745__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__745__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__745__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__745__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__745__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__745__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__745__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__745__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__745__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__745__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__745__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__745__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__745__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__745__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__745__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__745__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__745__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__745__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__745__unnamedblk15__DOT__cycle);
                }
                __Vlabel30: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__744__value 
                = __Vtask_tb_link_queue__DOT__link_read__745__data;
            __Vtask_tb_link_queue__DOT__link_counter__744__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__744__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__744__value)));
            __Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__744__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__744__total;
        __Vtask_tb_link_queue__DOT__link_counter__746__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__746__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__746__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__746__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__746__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__747__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__746__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__746__offset)));
            __Vtask_tb_link_queue__DOT__link_read__747__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__747__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__747__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__747__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__747__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__747__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__747__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__747__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__747__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__747__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__747__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__747__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__747__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__747__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__747__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__747__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__747__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__747__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel31;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__747__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__747__unnamedblk15__DOT__cycle);
                }
                __Vlabel31: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__746__value 
                = __Vtask_tb_link_queue__DOT__link_read__747__data;
            __Vtask_tb_link_queue__DOT__link_counter__746__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__746__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__746__value)));
            __Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__746__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__746__total;
        __Vtask_tb_link_queue__DOT__link_counter__748__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__748__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__748__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__748__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__748__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__749__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__748__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__748__offset)));
            __Vtask_tb_link_queue__DOT__link_read__749__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__749__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__749__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__749__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__749__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__749__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__749__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__749__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__749__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__749__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__749__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__749__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__749__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__749__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__749__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__749__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__749__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__749__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel32;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__749__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__749__unnamedblk15__DOT__cycle);
                }
                __Vlabel32: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__748__value 
                = __Vtask_tb_link_queue__DOT__link_read__749__data;
            __Vtask_tb_link_queue__DOT__link_counter__748__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__748__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__748__value)));
            __Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__748__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__748__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__750__message = "duplicates on clean links"s;
        __Vtask_tb_link_queue__DOT__expect_that__750__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__750__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__751__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__750__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__751__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__752__message = "drops or replays on clean links"s;
        __Vtask_tb_link_queue__DOT__expect_that__752__condition 
            = (((0ULL == vlSelfRef.tb_link_queue__DOT__crc_errors) 
                & (0ULL == vlSelfRef.tb_link_queue__DOT__replays)) 
               & (0ULL == vlSelfRef.tb_link_queue__DOT__sequence_drops));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__752__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__753__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__752__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__753__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__754__message = "drops or replays of reverse cells on clean links"s;
        __Vtask_tb_link_queue__DOT__expect_that__754__condition 
            = (((0ULL == vlSelfRef.tb_link_queue__DOT__reverse_crc_errors) 
                & (0ULL == vlSelfRef.tb_link_queue__DOT__reverse_replays)) 
               & (0ULL == vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__754__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__755__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__754__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__755__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__756__message 
            = VL_SFORMATF_N_NX("near ends sent %0d frames and far ends accepted %0d, not %0d",0,
                               64,vlSelfRef.tb_link_queue__DOT__frames_sent,
                               64,vlSelfRef.tb_link_queue__DOT__frames_received,
                               32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
        __Vtask_tb_link_queue__DOT__expect_that__756__condition 
            = ((vlSelfRef.tb_link_queue__DOT__frames_sent 
                == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send)) 
               & (vlSelfRef.tb_link_queue__DOT__frames_received 
                  == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send)));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__756__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__757__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__756__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__757__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__758__message 
            = VL_SFORMATF_N_NX("far ends sent %0d frames and near ends accepted %0d, not %0d",0,
                               64,vlSelfRef.tb_link_queue__DOT__reverse_frames_sent,
                               64,vlSelfRef.tb_link_queue__DOT__reverse_frames_received,
                               32,VL_MULS_III(32, (IData)(3U), vlSelfRef.tb_link_queue__DOT__reverse_to_send)) ;
        __Vtask_tb_link_queue__DOT__expect_that__758__condition 
            = ((vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
                == VL_MULS_QQQ(64, 3ULL, VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__reverse_to_send))) 
               & (vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
                  == VL_MULS_QQQ(64, 3ULL, VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__reverse_to_send))));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__758__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__759__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__758__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__759__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__760__message 
            = VL_SFORMATF_N_NX("%0d and %0d acks beyond the cells sent on clean links",0,
                               32,vlSelfRef.tb_link_queue__DOT__acks_ignored,
                               32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored) ;
        __Vtask_tb_link_queue__DOT__expect_that__760__condition 
            = ((0U == vlSelfRef.tb_link_queue__DOT__acks_ignored) 
               & (0U == vlSelfRef.tb_link_queue__DOT__far_acks_ignored));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__760__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__761__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__760__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__761__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__762__message 
            = VL_SFORMATF_N_NX("only %0d and %0d cell frames carried an ack",0,
                               32,vlSelfRef.tb_link_queue__DOT__frame_acks[0U],
                               32,vlSelfRef.tb_link_queue__DOT__frame_acks[1U]) ;
        __Vtask_tb_link_queue__DOT__expect_that__762__condition 
            = (VL_LTS_III(32, 0x00000064U, vlSelfRef.tb_link_queue__DOT__frame_acks[0U]) 
               & VL_LTS_III(32, 0x00000064U, vlSelfRef.tb_link_queue__DOT__frame_acks[1U]));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__762__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__763__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__762__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__763__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__764__message 
            = VL_SFORMATF_N_NX("QUEUE_STATUS checked only %0d times",0,
                               32,vlSelfRef.tb_link_queue__DOT__ring_checks) ;
        __Vtask_tb_link_queue__DOT__expect_that__764__condition 
            = VL_LTS_III(32, 0x00000064U, vlSelfRef.tb_link_queue__DOT__ring_checks);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__764__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__765__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__764__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__765__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__766__name = "two_way"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__766__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__766__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__767__name = "two_way_xoff"s;
                        __Vfunc_tb_link_queue__DOT__selected__767__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__767__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__767__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__767__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__767__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__767__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__767__Vfuncout))))) {
        VL_WRITEF_NX("TEST two_way_xoff\n",0);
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
        vlSelfRef.tb_link_queue__DOT__near_merge_gap = 0x00000064U;
        __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__770__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__770__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__770__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__770__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__770__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__770____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x00000960U;
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0x0000012cU;
        vlSelfRef.tb_link_queue__DOT__ring_polling = 1U;
        Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_2__0(vlSelf);
        __Vtask_tb_link_queue__DOT__wait_traffic__778__limit_us = 0x00001770U;
        __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__wait_traffic__778__limit_us))) {
                __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done = 0U;
                __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = (vlSelfRef.tb_link_queue__DOT__next_id 
                       == vlSelfRef.tb_link_queue__DOT__cells_to_send);
                __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                if (__Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__unnamedblk42__DOT__done) {
                    goto __Vlabel33;
                }
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                     300);
                __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__wait_traffic__778__unnamedblk41__DOT__t);
            }
            __Vlabel33: ;
        }
        vlSelfRef.tb_link_queue__DOT__ring_polling = 0U;
        while (vlSelfRef.tb_link_queue__DOT__ring_poller_busy) {
            Vtb_link_queue___024root____VbeforeTrig_h7b6ca5d3__0(vlSelf, 
                                                                 "@( (~ tb_link_queue.ring_poller_busy))");
            co_await vlSelfRef.__VtrigSched_h7b6ca5d3__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (~ tb_link_queue.ring_poller_busy))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1067);
        }
        __Vtask_tb_link_queue__DOT__drain__780__limit_us = 0x00001770U;
        __Vtask_tb_link_queue__DOT__drain__780__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__780__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__780__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__780__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel34;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__780__unnamedblk27__DOT__t);
            }
            __Vlabel34: ;
        }
        __Vtask_tb_link_queue__DOT__drain__780__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__780__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__780__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__780__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__780__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__780__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__780__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__780__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__780__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__781__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__781__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__780__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__780__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__780__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__780__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__780__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__782__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__782__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__783__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__783__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__783__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__783__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__783__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__783__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__784__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__784__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__785__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__785__address 
                = __Vtask_tb_link_queue__DOT__core_read__784__address;
            __Vtask_tb_link_queue__DOT__core_access__785__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__785__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__785__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__785__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__785__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__785__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__785__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__785__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__785__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__785__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__785__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__785__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__785__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__785__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__785__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__785__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__785__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__785__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__785__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__785__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__785__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__785__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__785__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel35;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__785__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__785__unnamedblk13__DOT__cycle);
                }
                __Vlabel35: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__784__data 
                = __Vtask_tb_link_queue__DOT__core_access__785__data;
            __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__784__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__786__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__786__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__780__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__787__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__787__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__787__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__787__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__787__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__787__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__787__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__787__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__788__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__788__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__788__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__788__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__788__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__789__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__788__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__788__offset)));
            __Vtask_tb_link_queue__DOT__link_read__789__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__789__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__789__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__789__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__789__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__789__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__789__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__789__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__789__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__789__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__789__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__789__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__789__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__789__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__789__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__789__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__789__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__789__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__789__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__789__unnamedblk15__DOT__cycle);
                }
                __Vlabel36: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__788__value 
                = __Vtask_tb_link_queue__DOT__link_read__789__data;
            __Vtask_tb_link_queue__DOT__link_counter__788__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__788__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__788__value)));
            __Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__788__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__788__total;
        __Vtask_tb_link_queue__DOT__link_counter__790__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__790__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__790__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__790__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__790__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__791__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__790__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__790__offset)));
            __Vtask_tb_link_queue__DOT__link_read__791__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__791__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__791__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__791__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__791__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__791__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__791__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__791__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__791__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__791__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__791__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__791__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__791__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__791__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__791__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__791__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__791__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__791__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__791__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__791__unnamedblk15__DOT__cycle);
                }
                __Vlabel37: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__790__value 
                = __Vtask_tb_link_queue__DOT__link_read__791__data;
            __Vtask_tb_link_queue__DOT__link_counter__790__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__790__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__790__value)));
            __Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__790__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__790__total;
        __Vtask_tb_link_queue__DOT__link_counter__792__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__792__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__792__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__792__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__792__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__793__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__792__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__792__offset)));
            __Vtask_tb_link_queue__DOT__link_read__793__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__793__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__793__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__793__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__793__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__793__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__793__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__793__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__793__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__793__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__793__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__793__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__793__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__793__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__793__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__793__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__793__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__793__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__793__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__793__unnamedblk15__DOT__cycle);
                }
                __Vlabel38: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__792__value 
                = __Vtask_tb_link_queue__DOT__link_read__793__data;
            __Vtask_tb_link_queue__DOT__link_counter__792__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__792__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__792__value)));
            __Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__792__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__792__total;
        __Vtask_tb_link_queue__DOT__link_counter__794__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__794__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__794__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__794__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__794__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__795__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__794__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__794__offset)));
            __Vtask_tb_link_queue__DOT__link_read__795__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__795__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__795__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__795__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__795__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__795__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__795__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__795__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__795__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__795__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__795__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__795__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__795__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__795__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__795__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__795__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__795__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__795__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__795__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__795__unnamedblk15__DOT__cycle);
                }
                __Vlabel39: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__794__value 
                = __Vtask_tb_link_queue__DOT__link_read__795__data;
            __Vtask_tb_link_queue__DOT__link_counter__794__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__794__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__794__value)));
            __Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__794__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__794__total;
        __Vtask_tb_link_queue__DOT__link_counter__796__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__796__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__796__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__796__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__796__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__797__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__796__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__796__offset)));
            __Vtask_tb_link_queue__DOT__link_read__797__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__797__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__797__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__797__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__797__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__797__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__797__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__797__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__797__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__797__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__797__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__797__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__797__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__797__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__797__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__797__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__797__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__797__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel40;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__797__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__797__unnamedblk15__DOT__cycle);
                }
                __Vlabel40: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__796__value 
                = __Vtask_tb_link_queue__DOT__link_read__797__data;
            __Vtask_tb_link_queue__DOT__link_counter__796__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__796__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__796__value)));
            __Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__796__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__796__total;
        __Vtask_tb_link_queue__DOT__link_counter__798__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__798__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__798__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__798__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__798__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__799__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__798__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__798__offset)));
            __Vtask_tb_link_queue__DOT__link_read__799__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__799__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__799__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__799__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__799__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__799__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__799__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__799__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__799__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__799__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__799__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__799__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__799__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__799__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__799__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__799__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__799__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__799__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__799__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__799__unnamedblk15__DOT__cycle);
                }
                __Vlabel41: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__798__value 
                = __Vtask_tb_link_queue__DOT__link_read__799__data;
            __Vtask_tb_link_queue__DOT__link_counter__798__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__798__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__798__value)));
            __Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__798__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__798__total;
        __Vtask_tb_link_queue__DOT__queue_counter__800__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__800__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__800__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__800__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__801__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__800__offset)));
            __Vtask_tb_link_queue__DOT__core_read__801__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__802__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__802__address 
                = __Vtask_tb_link_queue__DOT__core_read__801__address;
            __Vtask_tb_link_queue__DOT__core_access__802__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__802__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__802__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__802__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__802__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__802__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__802__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__802__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__802__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__802__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__802__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__802__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__802__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__802__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__802__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__802__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__802__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__802__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__802__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__802__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__802__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__802__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__802__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel42;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__802__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__802__unnamedblk13__DOT__cycle);
                }
                __Vlabel42: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__801__data 
                = __Vtask_tb_link_queue__DOT__core_access__802__data;
            __Vtask_tb_link_queue__DOT__queue_counter__800__value 
                = __Vtask_tb_link_queue__DOT__core_read__801__data;
            __Vtask_tb_link_queue__DOT__queue_counter__800__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__800__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__800__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__800__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__803__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__803__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__803__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__803__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__803__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__804__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__803__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__803__offset)));
            __Vtask_tb_link_queue__DOT__link_read__804__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__804__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__804__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__804__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__804__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__804__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__804__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__804__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__804__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__804__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__804__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__804__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__804__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__804__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__804__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__804__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__804__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__804__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__804__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__804__unnamedblk15__DOT__cycle);
                }
                __Vlabel43: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__803__value 
                = __Vtask_tb_link_queue__DOT__link_read__804__data;
            __Vtask_tb_link_queue__DOT__link_counter__803__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__803__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__803__value)));
            __Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__803__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__803__total;
        __Vtask_tb_link_queue__DOT__link_counter__805__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__805__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__805__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__805__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__805__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__806__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__805__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__805__offset)));
            __Vtask_tb_link_queue__DOT__link_read__806__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__806__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__806__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__806__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__806__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__806__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__806__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__806__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__806__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__806__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__806__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__806__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__806__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__806__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__806__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__806__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__806__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__806__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__806__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__806__unnamedblk15__DOT__cycle);
                }
                __Vlabel44: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__805__value 
                = __Vtask_tb_link_queue__DOT__link_read__806__data;
            __Vtask_tb_link_queue__DOT__link_counter__805__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__805__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__805__value)));
            __Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__805__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__805__total;
        __Vtask_tb_link_queue__DOT__link_counter__807__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__807__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__807__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__807__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__807__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__808__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__807__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__807__offset)));
            __Vtask_tb_link_queue__DOT__link_read__808__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__808__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__808__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__808__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__808__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__808__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__808__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__808__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__808__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__808__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__808__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__808__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__808__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__808__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__808__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__808__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__808__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__808__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__808__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__808__unnamedblk15__DOT__cycle);
                }
                __Vlabel45: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__807__value 
                = __Vtask_tb_link_queue__DOT__link_read__808__data;
            __Vtask_tb_link_queue__DOT__link_counter__807__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__807__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__807__value)));
            __Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__807__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__807__total;
        __Vtask_tb_link_queue__DOT__link_counter__809__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__809__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__809__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__809__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__809__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__810__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__809__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__809__offset)));
            __Vtask_tb_link_queue__DOT__link_read__810__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__810__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__810__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__810__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__810__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__810__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__810__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__810__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__810__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__810__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__810__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__810__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__810__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__810__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__810__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__810__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__810__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__810__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__810__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__810__unnamedblk15__DOT__cycle);
                }
                __Vlabel46: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__809__value 
                = __Vtask_tb_link_queue__DOT__link_read__810__data;
            __Vtask_tb_link_queue__DOT__link_counter__809__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__809__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__809__value)));
            __Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__809__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__809__total;
        __Vtask_tb_link_queue__DOT__link_counter__811__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__811__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__811__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__811__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__811__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__812__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__811__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__811__offset)));
            __Vtask_tb_link_queue__DOT__link_read__812__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__812__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__812__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__812__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__812__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__812__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__812__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__812__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__812__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__812__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__812__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__812__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__812__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__812__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__812__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__812__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__812__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__812__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel47;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__812__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__812__unnamedblk15__DOT__cycle);
                }
                __Vlabel47: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__811__value 
                = __Vtask_tb_link_queue__DOT__link_read__812__data;
            __Vtask_tb_link_queue__DOT__link_counter__811__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__811__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__811__value)));
            __Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__811__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__811__total;
        __Vtask_tb_link_queue__DOT__link_counter__813__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__813__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__813__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__813__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__813__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__814__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__813__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__813__offset)));
            __Vtask_tb_link_queue__DOT__link_read__814__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__814__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__814__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__814__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__814__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__814__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__814__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__814__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__814__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__814__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__814__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__814__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__814__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__814__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__814__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__814__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__814__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__814__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel48;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__814__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__814__unnamedblk15__DOT__cycle);
                }
                __Vlabel48: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__813__value 
                = __Vtask_tb_link_queue__DOT__link_read__814__data;
            __Vtask_tb_link_queue__DOT__link_counter__813__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__813__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__813__value)));
            __Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__813__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__813__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__815__message = "no near cell frame carried XOFF"s;
        __Vtask_tb_link_queue__DOT__expect_that__815__condition 
            = VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__frame_xoff[0U]);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__815__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__816__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__815__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__816__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__817__message 
            = VL_SFORMATF_N_NX("%0d reverse frames found the near RX FIFO full",0,
                               64,vlSelfRef.tb_link_queue__DOT__reverse_full_drops) ;
        __Vtask_tb_link_queue__DOT__expect_that__817__condition 
            = (0ULL == vlSelfRef.tb_link_queue__DOT__reverse_full_drops);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__817__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__818__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__817__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__818__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__819__message = "duplicates without a link loss"s;
        __Vtask_tb_link_queue__DOT__expect_that__819__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__819__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__820__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__819__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__820__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__821__message 
            = VL_SFORMATF_N_NX("%0d and %0d acks beyond the cells sent",0,
                               32,vlSelfRef.tb_link_queue__DOT__acks_ignored,
                               32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored) ;
        __Vtask_tb_link_queue__DOT__expect_that__821__condition 
            = ((0U == vlSelfRef.tb_link_queue__DOT__acks_ignored) 
               & (0U == vlSelfRef.tb_link_queue__DOT__far_acks_ignored));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__821__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__822__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__821__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__822__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__823__name = "two_way_xoff"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__823__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__823__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__824__name = "two_way_replay"s;
                        __Vfunc_tb_link_queue__DOT__selected__824__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__824__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__824__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__824__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__824__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__824__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__824__Vfuncout))))) {
        VL_WRITEF_NX("TEST two_way_replay\n",0);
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
        vlSelfRef.tb_link_queue__DOT__corrupt_forward = 0x000005dcU;
        vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0x000005dcU;
        vlSelfRef.tb_link_queue__DOT__source_gap = 4U;
        vlSelfRef.tb_link_queue__DOT__reverse_gap = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__828__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__828__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__828__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__828__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__828__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__828____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x000005dcU;
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0x000001f4U;
        __Vtask_tb_link_queue__DOT__drain__829__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__829__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__829__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__829__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__829__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel49;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__829__unnamedblk27__DOT__t);
            }
            __Vlabel49: ;
        }
        __Vtask_tb_link_queue__DOT__drain__829__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__829__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__829__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__829__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__829__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__829__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__829__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__829__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__829__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__830__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__830__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__829__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__829__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__829__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__829__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__829__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__831__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__831__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__832__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__832__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__832__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__832__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__832__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__832__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__833__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__833__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__834__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__834__address 
                = __Vtask_tb_link_queue__DOT__core_read__833__address;
            __Vtask_tb_link_queue__DOT__core_access__834__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__834__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__834__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__834__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__834__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__834__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__834__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__834__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__834__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__834__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__834__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__834__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__834__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__834__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__834__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__834__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__834__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__834__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__834__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__834__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__834__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__834__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__834__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel50;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__834__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__834__unnamedblk13__DOT__cycle);
                }
                __Vlabel50: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__833__data 
                = __Vtask_tb_link_queue__DOT__core_access__834__data;
            __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__833__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__835__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__835__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__829__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__836__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__836__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__836__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__836__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__836__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__836__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__836__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__836__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__837__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__837__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__837__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__837__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__837__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__838__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__837__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__837__offset)));
            __Vtask_tb_link_queue__DOT__link_read__838__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__838__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__838__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__838__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__838__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__838__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__838__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__838__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__838__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__838__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__838__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__838__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__838__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__838__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__838__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__838__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__838__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__838__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__838__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__838__unnamedblk15__DOT__cycle);
                }
                __Vlabel51: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__837__value 
                = __Vtask_tb_link_queue__DOT__link_read__838__data;
            __Vtask_tb_link_queue__DOT__link_counter__837__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__837__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__837__value)));
            __Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__837__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__837__total;
        __Vtask_tb_link_queue__DOT__link_counter__839__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__839__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__839__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__839__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__839__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__840__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__839__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__839__offset)));
            __Vtask_tb_link_queue__DOT__link_read__840__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__840__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__840__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__840__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__840__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__840__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__840__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__840__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__840__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__840__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__840__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__840__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__840__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__840__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__840__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__840__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__840__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__840__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__840__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__840__unnamedblk15__DOT__cycle);
                }
                __Vlabel52: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__839__value 
                = __Vtask_tb_link_queue__DOT__link_read__840__data;
            __Vtask_tb_link_queue__DOT__link_counter__839__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__839__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__839__value)));
            __Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__839__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__839__total;
        __Vtask_tb_link_queue__DOT__link_counter__841__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__841__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__841__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__841__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__841__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__842__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__841__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__841__offset)));
            __Vtask_tb_link_queue__DOT__link_read__842__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__842__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__842__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__842__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__842__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__842__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__842__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__842__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__842__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__842__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__842__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__842__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__842__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__842__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__842__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__842__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__842__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__842__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__842__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__842__unnamedblk15__DOT__cycle);
                }
                __Vlabel53: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__841__value 
                = __Vtask_tb_link_queue__DOT__link_read__842__data;
            __Vtask_tb_link_queue__DOT__link_counter__841__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__841__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__841__value)));
            __Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__841__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__841__total;
        __Vtask_tb_link_queue__DOT__link_counter__843__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__843__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__843__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__843__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__843__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__844__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__843__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__843__offset)));
            __Vtask_tb_link_queue__DOT__link_read__844__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__844__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__844__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__844__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__844__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__844__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__844__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__844__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__844__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__844__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__844__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__844__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__844__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__844__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__844__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__844__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__844__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__844__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__844__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__844__unnamedblk15__DOT__cycle);
                }
                __Vlabel54: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__843__value 
                = __Vtask_tb_link_queue__DOT__link_read__844__data;
            __Vtask_tb_link_queue__DOT__link_counter__843__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__843__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__843__value)));
            __Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__843__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__843__total;
        __Vtask_tb_link_queue__DOT__link_counter__845__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__845__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__845__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__845__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__845__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__846__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__845__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__845__offset)));
            __Vtask_tb_link_queue__DOT__link_read__846__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__846__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__846__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__846__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__846__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__846__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__846__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__846__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__846__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__846__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__846__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__846__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__846__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__846__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__846__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__846__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__846__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__846__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel55;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__846__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__846__unnamedblk15__DOT__cycle);
                }
                __Vlabel55: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__845__value 
                = __Vtask_tb_link_queue__DOT__link_read__846__data;
            __Vtask_tb_link_queue__DOT__link_counter__845__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__845__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__845__value)));
            __Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__845__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__845__total;
        __Vtask_tb_link_queue__DOT__link_counter__847__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__847__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__847__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__847__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__847__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__848__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__847__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__847__offset)));
            __Vtask_tb_link_queue__DOT__link_read__848__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__848__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__848__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__848__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__848__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__848__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__848__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__848__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__848__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__848__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__848__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__848__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__848__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__848__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__848__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__848__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__848__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__848__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__848__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__848__unnamedblk15__DOT__cycle);
                }
                __Vlabel56: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__847__value 
                = __Vtask_tb_link_queue__DOT__link_read__848__data;
            __Vtask_tb_link_queue__DOT__link_counter__847__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__847__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__847__value)));
            __Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__847__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__847__total;
        __Vtask_tb_link_queue__DOT__queue_counter__849__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__849__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__849__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__849__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__850__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__849__offset)));
            __Vtask_tb_link_queue__DOT__core_read__850__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__851__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__851__address 
                = __Vtask_tb_link_queue__DOT__core_read__850__address;
            __Vtask_tb_link_queue__DOT__core_access__851__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__851__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__851__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__851__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__851__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__851__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__851__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__851__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__851__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__851__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__851__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__851__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__851__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__851__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__851__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__851__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__851__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__851__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__851__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__851__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__851__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__851__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__851__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel57;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__851__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__851__unnamedblk13__DOT__cycle);
                }
                __Vlabel57: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__850__data 
                = __Vtask_tb_link_queue__DOT__core_access__851__data;
            __Vtask_tb_link_queue__DOT__queue_counter__849__value 
                = __Vtask_tb_link_queue__DOT__core_read__850__data;
            __Vtask_tb_link_queue__DOT__queue_counter__849__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__849__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__849__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__849__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__852__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__852__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__852__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__852__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__852__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__853__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__852__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__852__offset)));
            __Vtask_tb_link_queue__DOT__link_read__853__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__853__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__853__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__853__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__853__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__853__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__853__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__853__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__853__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__853__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__853__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__853__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__853__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__853__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__853__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__853__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__853__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__853__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__853__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__853__unnamedblk15__DOT__cycle);
                }
                __Vlabel58: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__852__value 
                = __Vtask_tb_link_queue__DOT__link_read__853__data;
            __Vtask_tb_link_queue__DOT__link_counter__852__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__852__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__852__value)));
            __Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__852__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__852__total;
        __Vtask_tb_link_queue__DOT__link_counter__854__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__854__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__854__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__854__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__854__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__855__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__854__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__854__offset)));
            __Vtask_tb_link_queue__DOT__link_read__855__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__855__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__855__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__855__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__855__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__855__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__855__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__855__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__855__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__855__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__855__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__855__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__855__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__855__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__855__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__855__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__855__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__855__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__855__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__855__unnamedblk15__DOT__cycle);
                }
                __Vlabel59: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__854__value 
                = __Vtask_tb_link_queue__DOT__link_read__855__data;
            __Vtask_tb_link_queue__DOT__link_counter__854__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__854__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__854__value)));
            __Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__854__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__854__total;
        __Vtask_tb_link_queue__DOT__link_counter__856__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__856__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__856__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__856__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__856__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__857__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__856__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__856__offset)));
            __Vtask_tb_link_queue__DOT__link_read__857__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__857__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__857__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__857__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__857__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__857__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__857__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__857__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__857__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__857__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__857__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__857__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__857__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__857__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__857__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__857__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__857__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__857__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__857__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__857__unnamedblk15__DOT__cycle);
                }
                __Vlabel60: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__856__value 
                = __Vtask_tb_link_queue__DOT__link_read__857__data;
            __Vtask_tb_link_queue__DOT__link_counter__856__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__856__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__856__value)));
            __Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__856__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__856__total;
        __Vtask_tb_link_queue__DOT__link_counter__858__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__858__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__858__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__858__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__858__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__859__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__858__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__858__offset)));
            __Vtask_tb_link_queue__DOT__link_read__859__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__859__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__859__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__859__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__859__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__859__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__859__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__859__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__859__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__859__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__859__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__859__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__859__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__859__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__859__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__859__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__859__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__859__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__859__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__859__unnamedblk15__DOT__cycle);
                }
                __Vlabel61: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__858__value 
                = __Vtask_tb_link_queue__DOT__link_read__859__data;
            __Vtask_tb_link_queue__DOT__link_counter__858__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__858__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__858__value)));
            __Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__858__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__858__total;
        __Vtask_tb_link_queue__DOT__link_counter__860__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__860__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__860__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__860__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__860__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__861__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__860__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__860__offset)));
            __Vtask_tb_link_queue__DOT__link_read__861__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__861__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__861__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__861__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__861__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__861__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__861__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__861__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__861__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__861__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__861__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__861__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__861__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__861__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__861__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__861__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__861__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__861__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel62;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__861__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__861__unnamedblk15__DOT__cycle);
                }
                __Vlabel62: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__860__value 
                = __Vtask_tb_link_queue__DOT__link_read__861__data;
            __Vtask_tb_link_queue__DOT__link_counter__860__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__860__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__860__value)));
            __Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__860__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__860__total;
        __Vtask_tb_link_queue__DOT__link_counter__862__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__862__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__862__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__862__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__862__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__863__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__862__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__862__offset)));
            __Vtask_tb_link_queue__DOT__link_read__863__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__863__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__863__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__863__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__863__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__863__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__863__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__863__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__863__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__863__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__863__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__863__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__863__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__863__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__863__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__863__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__863__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__863__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel63;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__863__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__863__unnamedblk15__DOT__cycle);
                }
                __Vlabel63: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__862__value 
                = __Vtask_tb_link_queue__DOT__link_read__863__data;
            __Vtask_tb_link_queue__DOT__link_counter__862__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__862__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__862__value)));
            __Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__862__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__862__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__864__message = "no replay counted in one direction"s;
        __Vtask_tb_link_queue__DOT__expect_that__864__condition 
            = (VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__replays) 
               & VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__reverse_replays));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__864__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__865__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__864__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__865__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__866__message = "duplicates without a link loss"s;
        __Vtask_tb_link_queue__DOT__expect_that__866__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__866__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__867__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__866__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__867__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__868__name = "two_way_replay"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__868__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__868__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    co_return;
}
