// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_haccc30d1__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_hf2806cb8__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__2(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__477__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__477__Vfuncout = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase;
    __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__unnamedblk38__DOT__errors_before;
    __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__unnamedblk38__DOT__errors_before = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__tb_link_queue__DOT__unnamedblk37__DOT__unnamedblk38__DOT__unnamedblk1_5__DOT____Vrepeat4;
    __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__tb_link_queue__DOT__unnamedblk37__DOT__unnamedblk38__DOT__unnamedblk1_5__DOT____Vrepeat4 = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__480__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__480__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__limit_us;
    __Vtask_tb_link_queue__DOT__drain__481__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__481__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__missing;
    __Vtask_tb_link_queue__DOT__drain__481__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__481__lost;
    __Vtask_tb_link_queue__DOT__drain__481__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__485__address;
    __Vtask_tb_link_queue__DOT__core_read__485__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__485__data;
    __Vtask_tb_link_queue__DOT__core_read__485__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__486__write;
    __Vtask_tb_link_queue__DOT__core_access__486__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__486__address;
    __Vtask_tb_link_queue__DOT__core_access__486__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__486__write_data;
    __Vtask_tb_link_queue__DOT__core_access__486__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__486__data;
    __Vtask_tb_link_queue__DOT__core_access__486__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__486__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__486__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__488__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__488__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__488__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__488__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__489__far;
    __Vtask_tb_link_queue__DOT__link_counter__489__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__489__offset;
    __Vtask_tb_link_queue__DOT__link_counter__489__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__489__total;
    __Vtask_tb_link_queue__DOT__link_counter__489__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__489__value;
    __Vtask_tb_link_queue__DOT__link_counter__489__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__490__address;
    __Vtask_tb_link_queue__DOT__link_read__490__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__490__data;
    __Vtask_tb_link_queue__DOT__link_read__490__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__490__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__490__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__491__far;
    __Vtask_tb_link_queue__DOT__link_counter__491__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__491__offset;
    __Vtask_tb_link_queue__DOT__link_counter__491__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__491__total;
    __Vtask_tb_link_queue__DOT__link_counter__491__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__491__value;
    __Vtask_tb_link_queue__DOT__link_counter__491__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__492__address;
    __Vtask_tb_link_queue__DOT__link_read__492__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__492__data;
    __Vtask_tb_link_queue__DOT__link_read__492__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__492__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__492__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__493__far;
    __Vtask_tb_link_queue__DOT__link_counter__493__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__493__offset;
    __Vtask_tb_link_queue__DOT__link_counter__493__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__493__total;
    __Vtask_tb_link_queue__DOT__link_counter__493__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__493__value;
    __Vtask_tb_link_queue__DOT__link_counter__493__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__494__address;
    __Vtask_tb_link_queue__DOT__link_read__494__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__494__data;
    __Vtask_tb_link_queue__DOT__link_read__494__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__494__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__494__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__495__far;
    __Vtask_tb_link_queue__DOT__link_counter__495__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__495__offset;
    __Vtask_tb_link_queue__DOT__link_counter__495__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__495__total;
    __Vtask_tb_link_queue__DOT__link_counter__495__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__495__value;
    __Vtask_tb_link_queue__DOT__link_counter__495__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__496__address;
    __Vtask_tb_link_queue__DOT__link_read__496__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__496__data;
    __Vtask_tb_link_queue__DOT__link_read__496__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__496__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__496__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__497__far;
    __Vtask_tb_link_queue__DOT__link_counter__497__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__497__offset;
    __Vtask_tb_link_queue__DOT__link_counter__497__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__497__total;
    __Vtask_tb_link_queue__DOT__link_counter__497__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__497__value;
    __Vtask_tb_link_queue__DOT__link_counter__497__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__498__address;
    __Vtask_tb_link_queue__DOT__link_read__498__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__498__data;
    __Vtask_tb_link_queue__DOT__link_read__498__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__498__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__498__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__499__far;
    __Vtask_tb_link_queue__DOT__link_counter__499__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__499__offset;
    __Vtask_tb_link_queue__DOT__link_counter__499__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__499__total;
    __Vtask_tb_link_queue__DOT__link_counter__499__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__499__value;
    __Vtask_tb_link_queue__DOT__link_counter__499__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__500__address;
    __Vtask_tb_link_queue__DOT__link_read__500__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__500__data;
    __Vtask_tb_link_queue__DOT__link_read__500__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__500__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__500__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__501__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__501__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__501__total;
    __Vtask_tb_link_queue__DOT__queue_counter__501__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__501__value;
    __Vtask_tb_link_queue__DOT__queue_counter__501__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__502__address;
    __Vtask_tb_link_queue__DOT__core_read__502__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__502__data;
    __Vtask_tb_link_queue__DOT__core_read__502__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__503__write;
    __Vtask_tb_link_queue__DOT__core_access__503__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__503__address;
    __Vtask_tb_link_queue__DOT__core_access__503__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__503__write_data;
    __Vtask_tb_link_queue__DOT__core_access__503__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__503__data;
    __Vtask_tb_link_queue__DOT__core_access__503__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__503__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__503__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__504__far;
    __Vtask_tb_link_queue__DOT__link_counter__504__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__504__offset;
    __Vtask_tb_link_queue__DOT__link_counter__504__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__504__total;
    __Vtask_tb_link_queue__DOT__link_counter__504__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__504__value;
    __Vtask_tb_link_queue__DOT__link_counter__504__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__505__address;
    __Vtask_tb_link_queue__DOT__link_read__505__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__505__data;
    __Vtask_tb_link_queue__DOT__link_read__505__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__505__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__505__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__506__far;
    __Vtask_tb_link_queue__DOT__link_counter__506__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__506__offset;
    __Vtask_tb_link_queue__DOT__link_counter__506__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__506__total;
    __Vtask_tb_link_queue__DOT__link_counter__506__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__506__value;
    __Vtask_tb_link_queue__DOT__link_counter__506__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__507__address;
    __Vtask_tb_link_queue__DOT__link_read__507__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__507__data;
    __Vtask_tb_link_queue__DOT__link_read__507__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__507__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__507__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__508__far;
    __Vtask_tb_link_queue__DOT__link_counter__508__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__508__offset;
    __Vtask_tb_link_queue__DOT__link_counter__508__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__508__total;
    __Vtask_tb_link_queue__DOT__link_counter__508__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__508__value;
    __Vtask_tb_link_queue__DOT__link_counter__508__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__509__address;
    __Vtask_tb_link_queue__DOT__link_read__509__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__509__data;
    __Vtask_tb_link_queue__DOT__link_read__509__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__509__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__509__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__510__far;
    __Vtask_tb_link_queue__DOT__link_counter__510__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__510__offset;
    __Vtask_tb_link_queue__DOT__link_counter__510__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__510__total;
    __Vtask_tb_link_queue__DOT__link_counter__510__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__510__value;
    __Vtask_tb_link_queue__DOT__link_counter__510__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__511__address;
    __Vtask_tb_link_queue__DOT__link_read__511__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__511__data;
    __Vtask_tb_link_queue__DOT__link_read__511__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__511__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__511__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__512__far;
    __Vtask_tb_link_queue__DOT__link_counter__512__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__512__offset;
    __Vtask_tb_link_queue__DOT__link_counter__512__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__512__total;
    __Vtask_tb_link_queue__DOT__link_counter__512__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__512__value;
    __Vtask_tb_link_queue__DOT__link_counter__512__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__513__address;
    __Vtask_tb_link_queue__DOT__link_read__513__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__513__data;
    __Vtask_tb_link_queue__DOT__link_read__513__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__513__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__513__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__514__far;
    __Vtask_tb_link_queue__DOT__link_counter__514__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__514__offset;
    __Vtask_tb_link_queue__DOT__link_counter__514__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__514__total;
    __Vtask_tb_link_queue__DOT__link_counter__514__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__514__value;
    __Vtask_tb_link_queue__DOT__link_counter__514__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__515__address;
    __Vtask_tb_link_queue__DOT__link_read__515__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__515__data;
    __Vtask_tb_link_queue__DOT__link_read__515__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__515__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__515__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__516__condition;
    __Vtask_tb_link_queue__DOT__expect_that__516__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__519__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__519__Vfuncout = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id;
    __Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped;
    __Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost;
    __Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__522__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__522__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__limit_us;
    __Vtask_tb_link_queue__DOT__drain__523__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__523__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__missing;
    __Vtask_tb_link_queue__DOT__drain__523__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__523__lost;
    __Vtask_tb_link_queue__DOT__drain__523__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__527__address;
    __Vtask_tb_link_queue__DOT__core_read__527__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__527__data;
    __Vtask_tb_link_queue__DOT__core_read__527__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__528__write;
    __Vtask_tb_link_queue__DOT__core_access__528__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__528__address;
    __Vtask_tb_link_queue__DOT__core_access__528__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__528__write_data;
    __Vtask_tb_link_queue__DOT__core_access__528__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__528__data;
    __Vtask_tb_link_queue__DOT__core_access__528__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__528__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__528__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__530__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__530__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__530__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__530__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__531__far;
    __Vtask_tb_link_queue__DOT__link_counter__531__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__531__offset;
    __Vtask_tb_link_queue__DOT__link_counter__531__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__531__total;
    __Vtask_tb_link_queue__DOT__link_counter__531__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__531__value;
    __Vtask_tb_link_queue__DOT__link_counter__531__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__532__address;
    __Vtask_tb_link_queue__DOT__link_read__532__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__532__data;
    __Vtask_tb_link_queue__DOT__link_read__532__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__532__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__532__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__533__far;
    __Vtask_tb_link_queue__DOT__link_counter__533__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__533__offset;
    __Vtask_tb_link_queue__DOT__link_counter__533__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__533__total;
    __Vtask_tb_link_queue__DOT__link_counter__533__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__533__value;
    __Vtask_tb_link_queue__DOT__link_counter__533__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__534__address;
    __Vtask_tb_link_queue__DOT__link_read__534__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__534__data;
    __Vtask_tb_link_queue__DOT__link_read__534__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__534__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__534__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__535__far;
    __Vtask_tb_link_queue__DOT__link_counter__535__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__535__offset;
    __Vtask_tb_link_queue__DOT__link_counter__535__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__535__total;
    __Vtask_tb_link_queue__DOT__link_counter__535__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__535__value;
    __Vtask_tb_link_queue__DOT__link_counter__535__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__536__address;
    __Vtask_tb_link_queue__DOT__link_read__536__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__536__data;
    __Vtask_tb_link_queue__DOT__link_read__536__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__536__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__536__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__537__far;
    __Vtask_tb_link_queue__DOT__link_counter__537__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__537__offset;
    __Vtask_tb_link_queue__DOT__link_counter__537__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__537__total;
    __Vtask_tb_link_queue__DOT__link_counter__537__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__537__value;
    __Vtask_tb_link_queue__DOT__link_counter__537__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__538__address;
    __Vtask_tb_link_queue__DOT__link_read__538__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__538__data;
    __Vtask_tb_link_queue__DOT__link_read__538__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__538__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__538__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__539__far;
    __Vtask_tb_link_queue__DOT__link_counter__539__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__539__offset;
    __Vtask_tb_link_queue__DOT__link_counter__539__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__539__total;
    __Vtask_tb_link_queue__DOT__link_counter__539__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__539__value;
    __Vtask_tb_link_queue__DOT__link_counter__539__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__540__address;
    __Vtask_tb_link_queue__DOT__link_read__540__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__540__data;
    __Vtask_tb_link_queue__DOT__link_read__540__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__540__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__540__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__541__far;
    __Vtask_tb_link_queue__DOT__link_counter__541__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__541__offset;
    __Vtask_tb_link_queue__DOT__link_counter__541__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__541__total;
    __Vtask_tb_link_queue__DOT__link_counter__541__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__541__value;
    __Vtask_tb_link_queue__DOT__link_counter__541__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__542__address;
    __Vtask_tb_link_queue__DOT__link_read__542__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__542__data;
    __Vtask_tb_link_queue__DOT__link_read__542__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__542__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__542__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__543__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__543__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__543__total;
    __Vtask_tb_link_queue__DOT__queue_counter__543__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__543__value;
    __Vtask_tb_link_queue__DOT__queue_counter__543__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__544__address;
    __Vtask_tb_link_queue__DOT__core_read__544__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__544__data;
    __Vtask_tb_link_queue__DOT__core_read__544__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__545__write;
    __Vtask_tb_link_queue__DOT__core_access__545__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__545__address;
    __Vtask_tb_link_queue__DOT__core_access__545__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__545__write_data;
    __Vtask_tb_link_queue__DOT__core_access__545__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__545__data;
    __Vtask_tb_link_queue__DOT__core_access__545__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__545__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__545__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__546__far;
    __Vtask_tb_link_queue__DOT__link_counter__546__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__546__offset;
    __Vtask_tb_link_queue__DOT__link_counter__546__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__546__total;
    __Vtask_tb_link_queue__DOT__link_counter__546__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__546__value;
    __Vtask_tb_link_queue__DOT__link_counter__546__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__547__address;
    __Vtask_tb_link_queue__DOT__link_read__547__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__547__data;
    __Vtask_tb_link_queue__DOT__link_read__547__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__547__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__547__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__548__far;
    __Vtask_tb_link_queue__DOT__link_counter__548__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__548__offset;
    __Vtask_tb_link_queue__DOT__link_counter__548__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__548__total;
    __Vtask_tb_link_queue__DOT__link_counter__548__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__548__value;
    __Vtask_tb_link_queue__DOT__link_counter__548__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__549__address;
    __Vtask_tb_link_queue__DOT__link_read__549__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__549__data;
    __Vtask_tb_link_queue__DOT__link_read__549__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__549__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__549__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__550__far;
    __Vtask_tb_link_queue__DOT__link_counter__550__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__550__offset;
    __Vtask_tb_link_queue__DOT__link_counter__550__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__550__total;
    __Vtask_tb_link_queue__DOT__link_counter__550__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__550__value;
    __Vtask_tb_link_queue__DOT__link_counter__550__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__551__address;
    __Vtask_tb_link_queue__DOT__link_read__551__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__551__data;
    __Vtask_tb_link_queue__DOT__link_read__551__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__551__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__551__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__552__far;
    __Vtask_tb_link_queue__DOT__link_counter__552__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__552__offset;
    __Vtask_tb_link_queue__DOT__link_counter__552__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__552__total;
    __Vtask_tb_link_queue__DOT__link_counter__552__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__552__value;
    __Vtask_tb_link_queue__DOT__link_counter__552__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__553__address;
    __Vtask_tb_link_queue__DOT__link_read__553__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__553__data;
    __Vtask_tb_link_queue__DOT__link_read__553__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__553__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__553__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__554__far;
    __Vtask_tb_link_queue__DOT__link_counter__554__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__554__offset;
    __Vtask_tb_link_queue__DOT__link_counter__554__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__554__total;
    __Vtask_tb_link_queue__DOT__link_counter__554__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__554__value;
    __Vtask_tb_link_queue__DOT__link_counter__554__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__555__address;
    __Vtask_tb_link_queue__DOT__link_read__555__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__555__data;
    __Vtask_tb_link_queue__DOT__link_read__555__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__555__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__555__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__556__far;
    __Vtask_tb_link_queue__DOT__link_counter__556__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__556__offset;
    __Vtask_tb_link_queue__DOT__link_counter__556__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__556__total;
    __Vtask_tb_link_queue__DOT__link_counter__556__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__556__value;
    __Vtask_tb_link_queue__DOT__link_counter__556__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__557__address;
    __Vtask_tb_link_queue__DOT__link_read__557__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__557__data;
    __Vtask_tb_link_queue__DOT__link_read__557__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__557__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__557__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__558__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__558__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__558__total;
    __Vtask_tb_link_queue__DOT__queue_counter__558__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__558__value;
    __Vtask_tb_link_queue__DOT__queue_counter__558__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__559__address;
    __Vtask_tb_link_queue__DOT__core_read__559__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__559__data;
    __Vtask_tb_link_queue__DOT__core_read__559__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__560__write;
    __Vtask_tb_link_queue__DOT__core_access__560__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__560__address;
    __Vtask_tb_link_queue__DOT__core_access__560__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__560__write_data;
    __Vtask_tb_link_queue__DOT__core_access__560__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__560__data;
    __Vtask_tb_link_queue__DOT__core_access__560__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__560__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__560__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__561__condition;
    __Vtask_tb_link_queue__DOT__expect_that__561__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__563__condition;
    __Vtask_tb_link_queue__DOT__expect_that__563__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__566__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__566__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__569__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__569__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__limit_us;
    __Vtask_tb_link_queue__DOT__drain__570__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__570__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__missing;
    __Vtask_tb_link_queue__DOT__drain__570__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__570__lost;
    __Vtask_tb_link_queue__DOT__drain__570__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__574__address;
    __Vtask_tb_link_queue__DOT__core_read__574__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__574__data;
    __Vtask_tb_link_queue__DOT__core_read__574__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__575__write;
    __Vtask_tb_link_queue__DOT__core_access__575__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__575__address;
    __Vtask_tb_link_queue__DOT__core_access__575__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__575__write_data;
    __Vtask_tb_link_queue__DOT__core_access__575__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__575__data;
    __Vtask_tb_link_queue__DOT__core_access__575__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__575__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__575__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__577__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__577__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__577__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__577__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__578__far;
    __Vtask_tb_link_queue__DOT__link_counter__578__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__578__offset;
    __Vtask_tb_link_queue__DOT__link_counter__578__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__578__total;
    __Vtask_tb_link_queue__DOT__link_counter__578__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__578__value;
    __Vtask_tb_link_queue__DOT__link_counter__578__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__579__address;
    __Vtask_tb_link_queue__DOT__link_read__579__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__579__data;
    __Vtask_tb_link_queue__DOT__link_read__579__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__579__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__579__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__580__far;
    __Vtask_tb_link_queue__DOT__link_counter__580__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__580__offset;
    __Vtask_tb_link_queue__DOT__link_counter__580__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__580__total;
    __Vtask_tb_link_queue__DOT__link_counter__580__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__580__value;
    __Vtask_tb_link_queue__DOT__link_counter__580__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__581__address;
    __Vtask_tb_link_queue__DOT__link_read__581__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__581__data;
    __Vtask_tb_link_queue__DOT__link_read__581__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__581__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__581__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__582__far;
    __Vtask_tb_link_queue__DOT__link_counter__582__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__582__offset;
    __Vtask_tb_link_queue__DOT__link_counter__582__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__582__total;
    __Vtask_tb_link_queue__DOT__link_counter__582__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__582__value;
    __Vtask_tb_link_queue__DOT__link_counter__582__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__583__address;
    __Vtask_tb_link_queue__DOT__link_read__583__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__583__data;
    __Vtask_tb_link_queue__DOT__link_read__583__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__583__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__583__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__584__far;
    __Vtask_tb_link_queue__DOT__link_counter__584__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__584__offset;
    __Vtask_tb_link_queue__DOT__link_counter__584__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__584__total;
    __Vtask_tb_link_queue__DOT__link_counter__584__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__584__value;
    __Vtask_tb_link_queue__DOT__link_counter__584__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__585__address;
    __Vtask_tb_link_queue__DOT__link_read__585__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__585__data;
    __Vtask_tb_link_queue__DOT__link_read__585__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__585__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__585__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__586__far;
    __Vtask_tb_link_queue__DOT__link_counter__586__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__586__offset;
    __Vtask_tb_link_queue__DOT__link_counter__586__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__586__total;
    __Vtask_tb_link_queue__DOT__link_counter__586__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__586__value;
    __Vtask_tb_link_queue__DOT__link_counter__586__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__587__address;
    __Vtask_tb_link_queue__DOT__link_read__587__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__587__data;
    __Vtask_tb_link_queue__DOT__link_read__587__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__587__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__587__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__588__far;
    __Vtask_tb_link_queue__DOT__link_counter__588__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__588__offset;
    __Vtask_tb_link_queue__DOT__link_counter__588__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__588__total;
    __Vtask_tb_link_queue__DOT__link_counter__588__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__588__value;
    __Vtask_tb_link_queue__DOT__link_counter__588__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__589__address;
    __Vtask_tb_link_queue__DOT__link_read__589__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__589__data;
    __Vtask_tb_link_queue__DOT__link_read__589__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__589__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__589__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__590__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__590__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__590__total;
    __Vtask_tb_link_queue__DOT__queue_counter__590__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__590__value;
    __Vtask_tb_link_queue__DOT__queue_counter__590__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__591__address;
    __Vtask_tb_link_queue__DOT__core_read__591__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__591__data;
    __Vtask_tb_link_queue__DOT__core_read__591__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__592__write;
    __Vtask_tb_link_queue__DOT__core_access__592__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__592__address;
    __Vtask_tb_link_queue__DOT__core_access__592__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__592__write_data;
    __Vtask_tb_link_queue__DOT__core_access__592__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__592__data;
    __Vtask_tb_link_queue__DOT__core_access__592__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__592__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__592__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__593__far;
    __Vtask_tb_link_queue__DOT__link_counter__593__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__593__offset;
    __Vtask_tb_link_queue__DOT__link_counter__593__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__593__total;
    __Vtask_tb_link_queue__DOT__link_counter__593__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__593__value;
    __Vtask_tb_link_queue__DOT__link_counter__593__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__594__address;
    __Vtask_tb_link_queue__DOT__link_read__594__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__594__data;
    __Vtask_tb_link_queue__DOT__link_read__594__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__594__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__594__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__595__far;
    __Vtask_tb_link_queue__DOT__link_counter__595__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__595__offset;
    __Vtask_tb_link_queue__DOT__link_counter__595__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__595__total;
    __Vtask_tb_link_queue__DOT__link_counter__595__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__595__value;
    __Vtask_tb_link_queue__DOT__link_counter__595__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__596__address;
    __Vtask_tb_link_queue__DOT__link_read__596__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__596__data;
    __Vtask_tb_link_queue__DOT__link_read__596__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__596__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__596__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__597__far;
    __Vtask_tb_link_queue__DOT__link_counter__597__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__597__offset;
    __Vtask_tb_link_queue__DOT__link_counter__597__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__597__total;
    __Vtask_tb_link_queue__DOT__link_counter__597__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__597__value;
    __Vtask_tb_link_queue__DOT__link_counter__597__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__598__address;
    __Vtask_tb_link_queue__DOT__link_read__598__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__598__data;
    __Vtask_tb_link_queue__DOT__link_read__598__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__598__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__598__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__599__far;
    __Vtask_tb_link_queue__DOT__link_counter__599__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__599__offset;
    __Vtask_tb_link_queue__DOT__link_counter__599__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__599__total;
    __Vtask_tb_link_queue__DOT__link_counter__599__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__599__value;
    __Vtask_tb_link_queue__DOT__link_counter__599__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__600__address;
    __Vtask_tb_link_queue__DOT__link_read__600__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__600__data;
    __Vtask_tb_link_queue__DOT__link_read__600__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__600__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__600__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__601__far;
    __Vtask_tb_link_queue__DOT__link_counter__601__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__601__offset;
    __Vtask_tb_link_queue__DOT__link_counter__601__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__601__total;
    __Vtask_tb_link_queue__DOT__link_counter__601__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__601__value;
    __Vtask_tb_link_queue__DOT__link_counter__601__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__602__address;
    __Vtask_tb_link_queue__DOT__link_read__602__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__602__data;
    __Vtask_tb_link_queue__DOT__link_read__602__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__602__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__602__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__603__far;
    __Vtask_tb_link_queue__DOT__link_counter__603__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__603__offset;
    __Vtask_tb_link_queue__DOT__link_counter__603__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__603__total;
    __Vtask_tb_link_queue__DOT__link_counter__603__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__603__value;
    __Vtask_tb_link_queue__DOT__link_counter__603__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__604__address;
    __Vtask_tb_link_queue__DOT__link_read__604__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__604__data;
    __Vtask_tb_link_queue__DOT__link_read__604__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__604__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__604__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__605__condition;
    __Vtask_tb_link_queue__DOT__expect_that__605__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__607__condition;
    __Vtask_tb_link_queue__DOT__expect_that__607__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__609__condition;
    __Vtask_tb_link_queue__DOT__expect_that__609__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__612__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__612__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__615__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__615__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__limit_us;
    __Vtask_tb_link_queue__DOT__drain__616__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__616__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__missing;
    __Vtask_tb_link_queue__DOT__drain__616__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__616__lost;
    __Vtask_tb_link_queue__DOT__drain__616__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__620__address;
    __Vtask_tb_link_queue__DOT__core_read__620__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__620__data;
    __Vtask_tb_link_queue__DOT__core_read__620__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__621__write;
    __Vtask_tb_link_queue__DOT__core_access__621__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__621__address;
    __Vtask_tb_link_queue__DOT__core_access__621__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__621__write_data;
    __Vtask_tb_link_queue__DOT__core_access__621__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__621__data;
    __Vtask_tb_link_queue__DOT__core_access__621__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__621__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__621__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__623__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__623__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__623__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__623__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__624__far;
    __Vtask_tb_link_queue__DOT__link_counter__624__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__624__offset;
    __Vtask_tb_link_queue__DOT__link_counter__624__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__624__total;
    __Vtask_tb_link_queue__DOT__link_counter__624__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__624__value;
    __Vtask_tb_link_queue__DOT__link_counter__624__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__625__address;
    __Vtask_tb_link_queue__DOT__link_read__625__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__625__data;
    __Vtask_tb_link_queue__DOT__link_read__625__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__625__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__625__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__626__far;
    __Vtask_tb_link_queue__DOT__link_counter__626__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__626__offset;
    __Vtask_tb_link_queue__DOT__link_counter__626__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__626__total;
    __Vtask_tb_link_queue__DOT__link_counter__626__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__626__value;
    __Vtask_tb_link_queue__DOT__link_counter__626__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__627__address;
    __Vtask_tb_link_queue__DOT__link_read__627__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__627__data;
    __Vtask_tb_link_queue__DOT__link_read__627__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__627__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__627__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__628__far;
    __Vtask_tb_link_queue__DOT__link_counter__628__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__628__offset;
    __Vtask_tb_link_queue__DOT__link_counter__628__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__628__total;
    __Vtask_tb_link_queue__DOT__link_counter__628__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__628__value;
    __Vtask_tb_link_queue__DOT__link_counter__628__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__629__address;
    __Vtask_tb_link_queue__DOT__link_read__629__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__629__data;
    __Vtask_tb_link_queue__DOT__link_read__629__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__629__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__629__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__630__far;
    __Vtask_tb_link_queue__DOT__link_counter__630__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__630__offset;
    __Vtask_tb_link_queue__DOT__link_counter__630__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__630__total;
    __Vtask_tb_link_queue__DOT__link_counter__630__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__630__value;
    __Vtask_tb_link_queue__DOT__link_counter__630__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__631__address;
    __Vtask_tb_link_queue__DOT__link_read__631__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__631__data;
    __Vtask_tb_link_queue__DOT__link_read__631__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__631__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__631__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__632__far;
    __Vtask_tb_link_queue__DOT__link_counter__632__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__632__offset;
    __Vtask_tb_link_queue__DOT__link_counter__632__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__632__total;
    __Vtask_tb_link_queue__DOT__link_counter__632__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__632__value;
    __Vtask_tb_link_queue__DOT__link_counter__632__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__633__address;
    __Vtask_tb_link_queue__DOT__link_read__633__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__633__data;
    __Vtask_tb_link_queue__DOT__link_read__633__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__633__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__633__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__634__far;
    __Vtask_tb_link_queue__DOT__link_counter__634__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__634__offset;
    __Vtask_tb_link_queue__DOT__link_counter__634__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__634__total;
    __Vtask_tb_link_queue__DOT__link_counter__634__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__634__value;
    __Vtask_tb_link_queue__DOT__link_counter__634__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__635__address;
    __Vtask_tb_link_queue__DOT__link_read__635__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__635__data;
    __Vtask_tb_link_queue__DOT__link_read__635__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__635__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__635__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__636__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__636__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__636__total;
    __Vtask_tb_link_queue__DOT__queue_counter__636__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__636__value;
    __Vtask_tb_link_queue__DOT__queue_counter__636__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__637__address;
    __Vtask_tb_link_queue__DOT__core_read__637__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__637__data;
    __Vtask_tb_link_queue__DOT__core_read__637__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__638__write;
    __Vtask_tb_link_queue__DOT__core_access__638__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__638__address;
    __Vtask_tb_link_queue__DOT__core_access__638__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__638__write_data;
    __Vtask_tb_link_queue__DOT__core_access__638__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__638__data;
    __Vtask_tb_link_queue__DOT__core_access__638__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__638__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__638__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__639__far;
    __Vtask_tb_link_queue__DOT__link_counter__639__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__639__offset;
    __Vtask_tb_link_queue__DOT__link_counter__639__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__639__total;
    __Vtask_tb_link_queue__DOT__link_counter__639__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__639__value;
    __Vtask_tb_link_queue__DOT__link_counter__639__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__640__address;
    __Vtask_tb_link_queue__DOT__link_read__640__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__640__data;
    __Vtask_tb_link_queue__DOT__link_read__640__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__640__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__640__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__641__far;
    __Vtask_tb_link_queue__DOT__link_counter__641__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__641__offset;
    __Vtask_tb_link_queue__DOT__link_counter__641__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__641__total;
    __Vtask_tb_link_queue__DOT__link_counter__641__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__641__value;
    __Vtask_tb_link_queue__DOT__link_counter__641__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__642__address;
    __Vtask_tb_link_queue__DOT__link_read__642__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__642__data;
    __Vtask_tb_link_queue__DOT__link_read__642__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__642__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__642__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__643__far;
    __Vtask_tb_link_queue__DOT__link_counter__643__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__643__offset;
    __Vtask_tb_link_queue__DOT__link_counter__643__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__643__total;
    __Vtask_tb_link_queue__DOT__link_counter__643__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__643__value;
    __Vtask_tb_link_queue__DOT__link_counter__643__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__644__address;
    __Vtask_tb_link_queue__DOT__link_read__644__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__644__data;
    __Vtask_tb_link_queue__DOT__link_read__644__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__644__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__644__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__645__far;
    __Vtask_tb_link_queue__DOT__link_counter__645__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__645__offset;
    __Vtask_tb_link_queue__DOT__link_counter__645__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__645__total;
    __Vtask_tb_link_queue__DOT__link_counter__645__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__645__value;
    __Vtask_tb_link_queue__DOT__link_counter__645__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__646__address;
    __Vtask_tb_link_queue__DOT__link_read__646__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__646__data;
    __Vtask_tb_link_queue__DOT__link_read__646__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__646__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__646__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__647__far;
    __Vtask_tb_link_queue__DOT__link_counter__647__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__647__offset;
    __Vtask_tb_link_queue__DOT__link_counter__647__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__647__total;
    __Vtask_tb_link_queue__DOT__link_counter__647__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__647__value;
    __Vtask_tb_link_queue__DOT__link_counter__647__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__648__address;
    __Vtask_tb_link_queue__DOT__link_read__648__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__648__data;
    __Vtask_tb_link_queue__DOT__link_read__648__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__648__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__648__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__649__far;
    __Vtask_tb_link_queue__DOT__link_counter__649__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__649__offset;
    __Vtask_tb_link_queue__DOT__link_counter__649__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__649__total;
    __Vtask_tb_link_queue__DOT__link_counter__649__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__649__value;
    __Vtask_tb_link_queue__DOT__link_counter__649__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__650__address;
    __Vtask_tb_link_queue__DOT__link_read__650__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__650__data;
    __Vtask_tb_link_queue__DOT__link_read__650__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__650__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__650__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__651__condition;
    __Vtask_tb_link_queue__DOT__expect_that__651__condition = 0;
    // Body
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__477__name = "far_core_reset_phases"s;
                        __Vfunc_tb_link_queue__DOT__selected__477__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__477__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__477__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__477__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__477__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__477__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__477__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__tb_link_queue__DOT__unnamedblk37__DOT__unnamedblk38__DOT__unnamedblk1_5__DOT____Vrepeat4 = 0;
        VL_WRITEF_NX("TEST far_core_reset_phases\n",0);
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
        __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__480__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__480__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__480__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__480__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__480__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__480____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x00001770U;
        __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase = 0U;
        __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase = 0U;
        while (VL_GTS_III(32, 0x00000058U, __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase)) {
            __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__unnamedblk38__DOT__errors_before = 0U;
            __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__unnamedblk38__DOT__errors_before 
                = vlSelfRef.tb_link_queue__DOT__errors;
            Vtb_link_queue___024root____VbeforeTrig_haccc30d1__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.link[0].far_framer.rx_write_commit)");
            co_await vlSelfRef.__VtrigSched_haccc30d1__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.link[0].far_framer.rx_write_commit)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 204);
            __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__tb_link_queue__DOT__unnamedblk37__DOT__unnamedblk38__DOT__unnamedblk1_5__DOT____Vrepeat4 
                = __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase;
            while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__tb_link_queue__DOT__unnamedblk37__DOT__unnamedblk38__DOT__unnamedblk1_5__DOT____Vrepeat4)) {
                Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16b42__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                     205);
                __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__tb_link_queue__DOT__unnamedblk37__DOT__unnamedblk38__DOT__unnamedblk1_5__DOT____Vrepeat4 
                    = (__Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__tb_link_queue__DOT__unnamedblk37__DOT__unnamedblk38__DOT__unnamedblk1_5__DOT____Vrepeat4 
                       - (IData)(1U));
            }
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 206);
            vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
            co_await vlSelfRef.__VdlySched.delay(0x00000000000f4240ULL, 
                                                 nullptr, 
                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                 208);
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 209);
            vlSelfRef.tb_link_queue__DOT__far_core_reset = 0U;
            co_await vlSelfRef.__VdlySched.delay(0x00000000003d0900ULL, 
                                                 nullptr, 
                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                 211);
            if (VL_UNLIKELY(((VL_GTS_III(32, vlSelfRef.tb_link_queue__DOT__errors, __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__unnamedblk38__DOT__errors_before) 
                              & (0U == __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__unnamedblk38__DOT__errors_before))))) {
                VL_WRITEF_NX("  first failure after the reset %0d link cycles after a commit on link 0\n",0,
                             32,__Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase);
            }
            __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase 
                = ((IData)(2U) + __Vtask_tb_link_queue__DOT__test_far_core_reset_phases__478__unnamedblk37__DOT__phase);
        }
        __Vtask_tb_link_queue__DOT__drain__481__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__481__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__481__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__481__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__481__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel0;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__481__unnamedblk27__DOT__t);
            }
            __Vlabel0: ;
        }
        __Vtask_tb_link_queue__DOT__drain__481__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__481__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__481__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__481__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__481__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__481__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__481__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__481__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__481__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__482__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__482__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__481__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__481__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__481__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__481__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__481__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__483__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__483__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__484__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__484__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__484__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__484__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__484__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__484__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__485__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__485__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__486__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__486__address 
                = __Vtask_tb_link_queue__DOT__core_read__485__address;
            __Vtask_tb_link_queue__DOT__core_access__486__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__486__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__486__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__486__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__486__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__486__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__486__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__486__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__486__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__486__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__486__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__486__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__486__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__486__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__486__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__486__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__486__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__486__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__486__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__486__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__486__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__486__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__486__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__486__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__486__unnamedblk13__DOT__cycle);
                }
                __Vlabel1: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__485__data 
                = __Vtask_tb_link_queue__DOT__core_access__486__data;
            __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__485__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__487__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__487__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__481__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__488__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__488__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__488__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__488__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__488__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__488__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__488__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__488__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__489__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__489__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__489__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__489__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__489__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__490__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__489__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__489__offset)));
            __Vtask_tb_link_queue__DOT__link_read__490__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__490__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__490__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__490__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__490__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__490__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__490__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__490__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__490__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__490__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__490__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__490__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__490__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__490__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__490__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__490__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__490__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__490__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel2;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__490__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__490__unnamedblk15__DOT__cycle);
                }
                __Vlabel2: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__489__value 
                = __Vtask_tb_link_queue__DOT__link_read__490__data;
            __Vtask_tb_link_queue__DOT__link_counter__489__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__489__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__489__value)));
            __Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__489__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__489__total;
        __Vtask_tb_link_queue__DOT__link_counter__491__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__491__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__491__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__491__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__491__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__492__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__491__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__491__offset)));
            __Vtask_tb_link_queue__DOT__link_read__492__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__492__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__492__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__492__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__492__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__492__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__492__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__492__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__492__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__492__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__492__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__492__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__492__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__492__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__492__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__492__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__492__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__492__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__492__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__492__unnamedblk15__DOT__cycle);
                }
                __Vlabel3: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__491__value 
                = __Vtask_tb_link_queue__DOT__link_read__492__data;
            __Vtask_tb_link_queue__DOT__link_counter__491__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__491__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__491__value)));
            __Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__491__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__491__total;
        __Vtask_tb_link_queue__DOT__link_counter__493__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__493__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__493__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__493__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__493__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__494__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__493__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__493__offset)));
            __Vtask_tb_link_queue__DOT__link_read__494__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__494__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__494__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__494__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__494__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__494__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__494__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__494__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__494__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__494__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__494__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__494__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__494__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__494__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__494__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__494__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__494__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__494__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__494__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__494__unnamedblk15__DOT__cycle);
                }
                __Vlabel4: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__493__value 
                = __Vtask_tb_link_queue__DOT__link_read__494__data;
            __Vtask_tb_link_queue__DOT__link_counter__493__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__493__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__493__value)));
            __Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__493__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__493__total;
        __Vtask_tb_link_queue__DOT__link_counter__495__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__495__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__495__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__495__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__495__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__496__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__495__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__495__offset)));
            __Vtask_tb_link_queue__DOT__link_read__496__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__496__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__496__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__496__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__496__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__496__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__496__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__496__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__496__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__496__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__496__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__496__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__496__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__496__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__496__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__496__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__496__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__496__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__496__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__496__unnamedblk15__DOT__cycle);
                }
                __Vlabel5: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__495__value 
                = __Vtask_tb_link_queue__DOT__link_read__496__data;
            __Vtask_tb_link_queue__DOT__link_counter__495__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__495__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__495__value)));
            __Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__495__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__495__total;
        __Vtask_tb_link_queue__DOT__link_counter__497__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__497__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__497__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__497__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__497__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__498__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__497__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__497__offset)));
            __Vtask_tb_link_queue__DOT__link_read__498__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__498__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__498__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__498__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__498__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__498__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__498__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__498__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__498__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__498__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__498__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__498__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__498__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__498__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__498__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__498__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__498__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__498__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__498__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__498__unnamedblk15__DOT__cycle);
                }
                __Vlabel6: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__497__value 
                = __Vtask_tb_link_queue__DOT__link_read__498__data;
            __Vtask_tb_link_queue__DOT__link_counter__497__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__497__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__497__value)));
            __Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__497__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__497__total;
        __Vtask_tb_link_queue__DOT__link_counter__499__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__499__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__499__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__499__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__499__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__500__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__499__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__499__offset)));
            __Vtask_tb_link_queue__DOT__link_read__500__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__500__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__500__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__500__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__500__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__500__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__500__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__500__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__500__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__500__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__500__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__500__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__500__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__500__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__500__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__500__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__500__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__500__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__500__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__500__unnamedblk15__DOT__cycle);
                }
                __Vlabel7: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__499__value 
                = __Vtask_tb_link_queue__DOT__link_read__500__data;
            __Vtask_tb_link_queue__DOT__link_counter__499__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__499__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__499__value)));
            __Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__499__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__499__total;
        __Vtask_tb_link_queue__DOT__queue_counter__501__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__501__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__501__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__501__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__502__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__501__offset)));
            __Vtask_tb_link_queue__DOT__core_read__502__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__503__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__503__address 
                = __Vtask_tb_link_queue__DOT__core_read__502__address;
            __Vtask_tb_link_queue__DOT__core_access__503__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__503__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__503__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__503__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__503__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__503__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__503__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__503__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__503__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__503__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__503__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__503__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__503__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__503__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__503__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__503__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__503__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__503__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__503__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__503__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__503__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__503__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__503__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel8;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__503__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__503__unnamedblk13__DOT__cycle);
                }
                __Vlabel8: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__502__data 
                = __Vtask_tb_link_queue__DOT__core_access__503__data;
            __Vtask_tb_link_queue__DOT__queue_counter__501__value 
                = __Vtask_tb_link_queue__DOT__core_read__502__data;
            __Vtask_tb_link_queue__DOT__queue_counter__501__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__501__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__501__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__501__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__504__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__504__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__504__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__504__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__504__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__505__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__504__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__504__offset)));
            __Vtask_tb_link_queue__DOT__link_read__505__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__505__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__505__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__505__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__505__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__505__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__505__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__505__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__505__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__505__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__505__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__505__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__505__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__505__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__505__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__505__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__505__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__505__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__505__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__505__unnamedblk15__DOT__cycle);
                }
                __Vlabel9: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__504__value 
                = __Vtask_tb_link_queue__DOT__link_read__505__data;
            __Vtask_tb_link_queue__DOT__link_counter__504__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__504__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__504__value)));
            __Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__504__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__504__total;
        __Vtask_tb_link_queue__DOT__link_counter__506__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__506__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__506__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__506__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__506__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__507__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__506__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__506__offset)));
            __Vtask_tb_link_queue__DOT__link_read__507__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__507__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__507__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__507__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__507__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__507__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__507__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__507__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__507__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__507__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__507__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__507__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__507__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__507__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__507__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__507__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__507__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__507__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__507__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__507__unnamedblk15__DOT__cycle);
                }
                __Vlabel10: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__506__value 
                = __Vtask_tb_link_queue__DOT__link_read__507__data;
            __Vtask_tb_link_queue__DOT__link_counter__506__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__506__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__506__value)));
            __Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__506__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__506__total;
        __Vtask_tb_link_queue__DOT__link_counter__508__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__508__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__508__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__508__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__508__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__509__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__508__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__508__offset)));
            __Vtask_tb_link_queue__DOT__link_read__509__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__509__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__509__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__509__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__509__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__509__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__509__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__509__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__509__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__509__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__509__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__509__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__509__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__509__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__509__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__509__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__509__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__509__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__509__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__509__unnamedblk15__DOT__cycle);
                }
                __Vlabel11: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__508__value 
                = __Vtask_tb_link_queue__DOT__link_read__509__data;
            __Vtask_tb_link_queue__DOT__link_counter__508__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__508__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__508__value)));
            __Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__508__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__508__total;
        __Vtask_tb_link_queue__DOT__link_counter__510__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__510__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__510__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__510__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__510__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__511__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__510__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__510__offset)));
            __Vtask_tb_link_queue__DOT__link_read__511__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__511__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__511__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__511__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__511__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__511__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__511__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__511__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__511__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__511__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__511__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__511__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__511__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__511__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__511__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__511__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__511__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__511__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__511__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__511__unnamedblk15__DOT__cycle);
                }
                __Vlabel12: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__510__value 
                = __Vtask_tb_link_queue__DOT__link_read__511__data;
            __Vtask_tb_link_queue__DOT__link_counter__510__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__510__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__510__value)));
            __Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__510__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__510__total;
        __Vtask_tb_link_queue__DOT__link_counter__512__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__512__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__512__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__512__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__512__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__513__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__512__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__512__offset)));
            __Vtask_tb_link_queue__DOT__link_read__513__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__513__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__513__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__513__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__513__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__513__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__513__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__513__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__513__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__513__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__513__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__513__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__513__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__513__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__513__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__513__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__513__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__513__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__513__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__513__unnamedblk15__DOT__cycle);
                }
                __Vlabel13: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__512__value 
                = __Vtask_tb_link_queue__DOT__link_read__513__data;
            __Vtask_tb_link_queue__DOT__link_counter__512__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__512__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__512__value)));
            __Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__512__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__512__total;
        __Vtask_tb_link_queue__DOT__link_counter__514__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__514__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__514__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__514__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__514__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__515__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__514__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__514__offset)));
            __Vtask_tb_link_queue__DOT__link_read__515__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__515__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__515__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__515__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__515__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__515__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__515__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__515__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__515__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__515__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__515__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__515__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__515__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__515__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__515__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__515__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__515__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__515__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__515__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__515__unnamedblk15__DOT__cycle);
                }
                __Vlabel14: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__514__value 
                = __Vtask_tb_link_queue__DOT__link_read__515__data;
            __Vtask_tb_link_queue__DOT__link_counter__514__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__514__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__514__value)));
            __Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__514__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__514__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__516__message = "the flushed cells were not replayed"s;
        __Vtask_tb_link_queue__DOT__expect_that__516__condition 
            = VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__replays);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__516__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__517__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__516__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__517__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__518__name = "far_core_reset_phases"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__518__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__518__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__519__name = "all_links_cut"s;
                        __Vfunc_tb_link_queue__DOT__selected__519__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__519__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__519__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__519__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__519__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__519__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__519__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped = 0ULL;
        __Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost = 0U;
        VL_WRITEF_NX("TEST all_links_cut\n",0);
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
        __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__522__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__522__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__522__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__522__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__522__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__522____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x000007d0U;
        while (VL_GTS_III(32, 0x00000320U, vlSelfRef.tb_link_queue__DOT__next_id)) {
            Vtb_link_queue___024root____VbeforeTrig_hf2806cb8__0(vlSelf, 
                                                                 "@( (32'sh320 <= tb_link_queue.next_id))");
            co_await vlSelfRef.__VtrigSched_hf2806cb8__0.trigger(1U, 
                                                                 nullptr, 
                                                                 "@( (32'sh320 <= tb_link_queue.next_id))", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                 231);
        }
        vlSelfRef.tb_link_queue__DOT__line_cut = 7U;
        vlSelfRef.tb_link_queue__DOT__may_lose_below 
            = vlSelfRef.tb_link_queue__DOT__next_id;
        co_await vlSelfRef.__VdlySched.delay(0x0000000000989680ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                             234);
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__523__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__523__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__523__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel15;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__523__unnamedblk27__DOT__t);
            }
            __Vlabel15: ;
        }
        __Vtask_tb_link_queue__DOT__drain__523__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__523__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__523__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__523__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__523__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__523__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__523__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__523__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__524__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__524__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__523__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__523__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__523__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__523__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__523__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__525__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__525__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__526__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__526__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__526__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__526__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__526__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__526__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__527__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__527__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__528__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__528__address 
                = __Vtask_tb_link_queue__DOT__core_read__527__address;
            __Vtask_tb_link_queue__DOT__core_access__528__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__528__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__528__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__528__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__528__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__528__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__528__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__528__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__528__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__528__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__528__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__528__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__528__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__528__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__528__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__528__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__528__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__528__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__528__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__528__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__528__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__528__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__528__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel16;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__528__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__528__unnamedblk13__DOT__cycle);
                }
                __Vlabel16: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__527__data 
                = __Vtask_tb_link_queue__DOT__core_access__528__data;
            __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__527__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__529__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__529__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__523__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__530__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__530__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__530__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__530__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__530__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__530__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__530__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__530__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__531__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__531__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__531__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__531__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__531__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__532__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__531__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__531__offset)));
            __Vtask_tb_link_queue__DOT__link_read__532__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__532__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__532__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__532__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__532__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__532__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__532__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__532__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__532__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__532__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__532__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__532__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__532__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__532__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__532__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__532__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__532__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__532__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel17;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__532__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__532__unnamedblk15__DOT__cycle);
                }
                __Vlabel17: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__531__value 
                = __Vtask_tb_link_queue__DOT__link_read__532__data;
            __Vtask_tb_link_queue__DOT__link_counter__531__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__531__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__531__value)));
            __Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__531__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__531__total;
        __Vtask_tb_link_queue__DOT__link_counter__533__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__533__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__533__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__533__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__533__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__534__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__533__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__533__offset)));
            __Vtask_tb_link_queue__DOT__link_read__534__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__534__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__534__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__534__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__534__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__534__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__534__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__534__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__534__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__534__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__534__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__534__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__534__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__534__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__534__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__534__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__534__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__534__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__534__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__534__unnamedblk15__DOT__cycle);
                }
                __Vlabel18: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__533__value 
                = __Vtask_tb_link_queue__DOT__link_read__534__data;
            __Vtask_tb_link_queue__DOT__link_counter__533__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__533__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__533__value)));
            __Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__533__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__533__total;
        __Vtask_tb_link_queue__DOT__link_counter__535__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__535__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__535__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__535__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__535__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__536__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__535__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__535__offset)));
            __Vtask_tb_link_queue__DOT__link_read__536__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__536__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__536__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__536__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__536__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__536__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__536__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__536__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__536__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__536__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__536__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__536__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__536__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__536__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__536__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__536__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__536__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__536__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__536__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__536__unnamedblk15__DOT__cycle);
                }
                __Vlabel19: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__535__value 
                = __Vtask_tb_link_queue__DOT__link_read__536__data;
            __Vtask_tb_link_queue__DOT__link_counter__535__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__535__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__535__value)));
            __Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__535__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__535__total;
        __Vtask_tb_link_queue__DOT__link_counter__537__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__537__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__537__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__537__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__537__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__538__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__537__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__537__offset)));
            __Vtask_tb_link_queue__DOT__link_read__538__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__538__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__538__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__538__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__538__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__538__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__538__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__538__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__538__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__538__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__538__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__538__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__538__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__538__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__538__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__538__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__538__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__538__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__538__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__538__unnamedblk15__DOT__cycle);
                }
                __Vlabel20: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__537__value 
                = __Vtask_tb_link_queue__DOT__link_read__538__data;
            __Vtask_tb_link_queue__DOT__link_counter__537__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__537__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__537__value)));
            __Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__537__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__537__total;
        __Vtask_tb_link_queue__DOT__link_counter__539__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__539__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__539__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__539__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__539__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__540__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__539__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__539__offset)));
            __Vtask_tb_link_queue__DOT__link_read__540__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__540__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__540__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__540__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__540__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__540__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__540__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__540__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__540__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__540__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__540__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__540__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__540__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__540__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__540__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__540__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__540__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__540__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__540__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__540__unnamedblk15__DOT__cycle);
                }
                __Vlabel21: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__539__value 
                = __Vtask_tb_link_queue__DOT__link_read__540__data;
            __Vtask_tb_link_queue__DOT__link_counter__539__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__539__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__539__value)));
            __Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__539__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__539__total;
        __Vtask_tb_link_queue__DOT__link_counter__541__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__541__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__541__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__541__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__541__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__542__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__541__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__541__offset)));
            __Vtask_tb_link_queue__DOT__link_read__542__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__542__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__542__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__542__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__542__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__542__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__542__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__542__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__542__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__542__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__542__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__542__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__542__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__542__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__542__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__542__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__542__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__542__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__542__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__542__unnamedblk15__DOT__cycle);
                }
                __Vlabel22: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__541__value 
                = __Vtask_tb_link_queue__DOT__link_read__542__data;
            __Vtask_tb_link_queue__DOT__link_counter__541__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__541__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__541__value)));
            __Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__541__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__541__total;
        __Vtask_tb_link_queue__DOT__queue_counter__543__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__543__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__543__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__543__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__544__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__543__offset)));
            __Vtask_tb_link_queue__DOT__core_read__544__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__545__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__545__address 
                = __Vtask_tb_link_queue__DOT__core_read__544__address;
            __Vtask_tb_link_queue__DOT__core_access__545__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__545__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__545__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__545__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__545__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__545__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__545__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__545__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__545__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__545__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__545__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__545__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__545__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__545__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__545__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__545__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__545__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__545__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__545__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__545__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__545__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__545__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__545__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel23;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__545__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__545__unnamedblk13__DOT__cycle);
                }
                __Vlabel23: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__544__data 
                = __Vtask_tb_link_queue__DOT__core_access__545__data;
            __Vtask_tb_link_queue__DOT__queue_counter__543__value 
                = __Vtask_tb_link_queue__DOT__core_read__544__data;
            __Vtask_tb_link_queue__DOT__queue_counter__543__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__543__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__543__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__543__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__546__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__546__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__546__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__546__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__546__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__547__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__546__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__546__offset)));
            __Vtask_tb_link_queue__DOT__link_read__547__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__547__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__547__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__547__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__547__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__547__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__547__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__547__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__547__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__547__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__547__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__547__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__547__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__547__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__547__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__547__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__547__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__547__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__547__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__547__unnamedblk15__DOT__cycle);
                }
                __Vlabel24: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__546__value 
                = __Vtask_tb_link_queue__DOT__link_read__547__data;
            __Vtask_tb_link_queue__DOT__link_counter__546__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__546__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__546__value)));
            __Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__546__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__546__total;
        __Vtask_tb_link_queue__DOT__link_counter__548__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__548__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__548__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__548__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__548__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__549__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__548__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__548__offset)));
            __Vtask_tb_link_queue__DOT__link_read__549__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__549__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__549__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__549__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__549__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__549__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__549__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__549__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__549__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__549__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__549__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__549__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__549__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__549__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__549__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__549__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__549__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__549__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__549__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__549__unnamedblk15__DOT__cycle);
                }
                __Vlabel25: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__548__value 
                = __Vtask_tb_link_queue__DOT__link_read__549__data;
            __Vtask_tb_link_queue__DOT__link_counter__548__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__548__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__548__value)));
            __Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__548__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__548__total;
        __Vtask_tb_link_queue__DOT__link_counter__550__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__550__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__550__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__550__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__550__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__551__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__550__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__550__offset)));
            __Vtask_tb_link_queue__DOT__link_read__551__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__551__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__551__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__551__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__551__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__551__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__551__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__551__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__551__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__551__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__551__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__551__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__551__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__551__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__551__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__551__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__551__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__551__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__551__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__551__unnamedblk15__DOT__cycle);
                }
                __Vlabel26: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__550__value 
                = __Vtask_tb_link_queue__DOT__link_read__551__data;
            __Vtask_tb_link_queue__DOT__link_counter__550__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__550__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__550__value)));
            __Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__550__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__550__total;
        __Vtask_tb_link_queue__DOT__link_counter__552__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__552__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__552__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__552__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__552__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__553__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__552__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__552__offset)));
            __Vtask_tb_link_queue__DOT__link_read__553__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__553__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__553__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__553__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__553__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__553__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__553__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__553__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__553__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__553__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__553__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__553__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__553__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__553__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__553__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__553__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__553__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__553__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__553__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__553__unnamedblk15__DOT__cycle);
                }
                __Vlabel27: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__552__value 
                = __Vtask_tb_link_queue__DOT__link_read__553__data;
            __Vtask_tb_link_queue__DOT__link_counter__552__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__552__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__552__value)));
            __Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__552__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__552__total;
        __Vtask_tb_link_queue__DOT__link_counter__554__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__554__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__554__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__554__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__554__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__555__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__554__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__554__offset)));
            __Vtask_tb_link_queue__DOT__link_read__555__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__555__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__555__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__555__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__555__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__555__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__555__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__555__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__555__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__555__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__555__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__555__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__555__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__555__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__555__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__555__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__555__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__555__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__555__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__555__unnamedblk15__DOT__cycle);
                }
                __Vlabel28: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__554__value 
                = __Vtask_tb_link_queue__DOT__link_read__555__data;
            __Vtask_tb_link_queue__DOT__link_counter__554__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__554__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__554__value)));
            __Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__554__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__554__total;
        __Vtask_tb_link_queue__DOT__link_counter__556__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__556__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__556__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__556__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__556__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__557__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__556__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__556__offset)));
            __Vtask_tb_link_queue__DOT__link_read__557__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__557__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__557__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__557__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__557__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__557__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__557__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__557__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__557__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__557__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__557__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__557__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__557__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__557__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__557__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__557__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__557__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__557__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__557__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__557__unnamedblk15__DOT__cycle);
                }
                __Vlabel29: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__556__value 
                = __Vtask_tb_link_queue__DOT__link_read__557__data;
            __Vtask_tb_link_queue__DOT__link_counter__556__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__556__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__556__value)));
            __Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__556__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__556__total;
        __Vtask_tb_link_queue__DOT__queue_counter__558__offset = 0x00000012U;
        __Vtask_tb_link_queue__DOT__queue_counter__558__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__558__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__558__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__559__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__558__offset)));
            __Vtask_tb_link_queue__DOT__core_read__559__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__560__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__560__address 
                = __Vtask_tb_link_queue__DOT__core_read__559__address;
            __Vtask_tb_link_queue__DOT__core_access__560__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__560__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__560__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__560__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__560__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__560__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__560__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__560__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__560__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__560__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__560__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__560__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__560__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__560__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__560__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__560__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__560__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__560__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__560__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__560__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__560__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__560__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__560__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel30;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__560__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__560__unnamedblk13__DOT__cycle);
                }
                __Vlabel30: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__559__data 
                = __Vtask_tb_link_queue__DOT__core_access__560__data;
            __Vtask_tb_link_queue__DOT__queue_counter__558__value 
                = __Vtask_tb_link_queue__DOT__core_read__559__data;
            __Vtask_tb_link_queue__DOT__queue_counter__558__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__558__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__558__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__558__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped 
            = __Vtask_tb_link_queue__DOT__queue_counter__558__total;
        __Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost = 0U;
        __Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
            __Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost 
                = (__Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost 
                   + (! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id)));
            __Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__test_all_links_cut__520__unnamedblk39__DOT__id);
        }
        VL_WRITEF_NX("  RESPRAY_DROPS counts %0d, %0d cells lost\n",0,
                     64,__Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped,
                     32,__Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost);
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__561__message = "no cell was dropped"s;
        __Vtask_tb_link_queue__DOT__expect_that__561__condition 
            = VL_LTS_IQQ(64, 0ULL, __Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__561__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__562__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__561__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__562__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__563__message 
            = VL_SFORMATF_N_NX("%0d cells lost but RESPRAY_DROPS counts only %0d",0,
                               32,__Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost,
                               64,__Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped) ;
        __Vtask_tb_link_queue__DOT__expect_that__563__condition 
            = VL_LTES_IQQ(64, VL_EXTENDS_QI(64,32, __Vtask_tb_link_queue__DOT__test_all_links_cut__520__lost), __Vtask_tb_link_queue__DOT__test_all_links_cut__520__dropped);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__563__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__564__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__563__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__564__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__565__name = "all_links_cut"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__565__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__565__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__566__name = "long_delay"s;
                        __Vfunc_tb_link_queue__DOT__selected__566__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__566__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__566__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__566__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__566__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__566__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__566__Vfuncout))))) {
        VL_WRITEF_NX("TEST long_delay\n",0);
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
        vlSelfRef.tb_link_queue__DOT__line_delay = 0x0000012cU;
        __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__569__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__569__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__569__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__569__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__569__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__569____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__drain__570__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__570__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__570__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__570__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__570__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel31;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__570__unnamedblk27__DOT__t);
            }
            __Vlabel31: ;
        }
        __Vtask_tb_link_queue__DOT__drain__570__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__570__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__570__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__570__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__570__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__570__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__570__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__570__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__570__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__571__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__571__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__570__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__570__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__570__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__570__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__570__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__572__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__572__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__573__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__573__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__573__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__573__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__573__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__573__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__574__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__574__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__575__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__575__address 
                = __Vtask_tb_link_queue__DOT__core_read__574__address;
            __Vtask_tb_link_queue__DOT__core_access__575__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__575__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__575__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__575__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__575__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__575__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__575__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__575__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__575__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__575__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__575__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__575__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__575__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__575__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__575__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__575__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__575__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__575__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__575__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__575__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__575__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__575__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__575__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel32;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__575__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__575__unnamedblk13__DOT__cycle);
                }
                __Vlabel32: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__574__data 
                = __Vtask_tb_link_queue__DOT__core_access__575__data;
            __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__574__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__576__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__576__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__570__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__577__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__577__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__577__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__577__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__577__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__577__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__577__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__577__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__578__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__578__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__578__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__578__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__578__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__579__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__578__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__578__offset)));
            __Vtask_tb_link_queue__DOT__link_read__579__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__579__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__579__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__579__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__579__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__579__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__579__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__579__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__579__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__579__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__579__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__579__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__579__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__579__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__579__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__579__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__579__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__579__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U]);
                        goto __Vlabel33;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.link_clk)");
                    co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.link_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         973);
                    __Vtask_tb_link_queue__DOT__link_read__579__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__579__unnamedblk15__DOT__cycle);
                }
                __Vlabel33: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__578__value 
                = __Vtask_tb_link_queue__DOT__link_read__579__data;
            __Vtask_tb_link_queue__DOT__link_counter__578__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__578__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__578__value)));
            __Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__578__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__578__total;
        __Vtask_tb_link_queue__DOT__link_counter__580__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__580__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__580__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__580__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__580__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__581__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__580__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__580__offset)));
            __Vtask_tb_link_queue__DOT__link_read__581__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__581__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__581__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__581__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__581__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__581__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__581__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__581__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__581__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__581__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__581__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__581__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__581__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__581__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__581__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__581__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__581__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__581__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__581__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__581__unnamedblk15__DOT__cycle);
                }
                __Vlabel34: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__580__value 
                = __Vtask_tb_link_queue__DOT__link_read__581__data;
            __Vtask_tb_link_queue__DOT__link_counter__580__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__580__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__580__value)));
            __Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__580__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__580__total;
        __Vtask_tb_link_queue__DOT__link_counter__582__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__582__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__582__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__582__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__582__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__583__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__582__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__582__offset)));
            __Vtask_tb_link_queue__DOT__link_read__583__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__583__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__583__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__583__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__583__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__583__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__583__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__583__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__583__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__583__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__583__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__583__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__583__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__583__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__583__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__583__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__583__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__583__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__583__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__583__unnamedblk15__DOT__cycle);
                }
                __Vlabel35: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__582__value 
                = __Vtask_tb_link_queue__DOT__link_read__583__data;
            __Vtask_tb_link_queue__DOT__link_counter__582__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__582__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__582__value)));
            __Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__582__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__582__total;
        __Vtask_tb_link_queue__DOT__link_counter__584__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__584__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__584__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__584__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__584__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__585__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__584__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__584__offset)));
            __Vtask_tb_link_queue__DOT__link_read__585__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__585__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__585__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__585__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__585__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__585__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__585__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__585__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__585__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__585__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__585__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__585__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__585__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__585__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__585__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__585__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__585__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__585__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__585__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__585__unnamedblk15__DOT__cycle);
                }
                __Vlabel36: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__584__value 
                = __Vtask_tb_link_queue__DOT__link_read__585__data;
            __Vtask_tb_link_queue__DOT__link_counter__584__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__584__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__584__value)));
            __Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__584__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__584__total;
        __Vtask_tb_link_queue__DOT__link_counter__586__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__586__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__586__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__586__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__586__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__587__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__586__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__586__offset)));
            __Vtask_tb_link_queue__DOT__link_read__587__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__587__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__587__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__587__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__587__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__587__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__587__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__587__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__587__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__587__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__587__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__587__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__587__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__587__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__587__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__587__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__587__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__587__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__587__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__587__unnamedblk15__DOT__cycle);
                }
                __Vlabel37: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__586__value 
                = __Vtask_tb_link_queue__DOT__link_read__587__data;
            __Vtask_tb_link_queue__DOT__link_counter__586__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__586__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__586__value)));
            __Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__586__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__586__total;
        __Vtask_tb_link_queue__DOT__link_counter__588__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__588__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__588__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__588__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__588__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__589__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__588__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__588__offset)));
            __Vtask_tb_link_queue__DOT__link_read__589__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__589__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__589__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__589__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__589__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__589__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__589__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__589__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__589__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__589__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__589__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__589__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__589__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__589__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__589__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__589__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__589__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__589__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__589__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__589__unnamedblk15__DOT__cycle);
                }
                __Vlabel38: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__588__value 
                = __Vtask_tb_link_queue__DOT__link_read__589__data;
            __Vtask_tb_link_queue__DOT__link_counter__588__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__588__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__588__value)));
            __Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__588__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__588__total;
        __Vtask_tb_link_queue__DOT__queue_counter__590__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__590__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__590__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__590__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__591__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__590__offset)));
            __Vtask_tb_link_queue__DOT__core_read__591__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__592__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__592__address 
                = __Vtask_tb_link_queue__DOT__core_read__591__address;
            __Vtask_tb_link_queue__DOT__core_access__592__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__592__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__592__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__592__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__592__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__592__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__592__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__592__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__592__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__592__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__592__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__592__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__592__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__592__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__592__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__592__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__592__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__592__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__592__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__592__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__592__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__592__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__592__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel39;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__592__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__592__unnamedblk13__DOT__cycle);
                }
                __Vlabel39: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__591__data 
                = __Vtask_tb_link_queue__DOT__core_access__592__data;
            __Vtask_tb_link_queue__DOT__queue_counter__590__value 
                = __Vtask_tb_link_queue__DOT__core_read__591__data;
            __Vtask_tb_link_queue__DOT__queue_counter__590__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__590__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__590__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__590__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__593__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__593__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__593__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__593__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__593__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__594__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__593__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__593__offset)));
            __Vtask_tb_link_queue__DOT__link_read__594__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__594__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__594__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__594__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__594__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__594__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__594__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__594__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__594__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__594__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__594__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__594__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__594__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__594__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__594__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__594__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__594__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__594__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__594__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__594__unnamedblk15__DOT__cycle);
                }
                __Vlabel40: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__593__value 
                = __Vtask_tb_link_queue__DOT__link_read__594__data;
            __Vtask_tb_link_queue__DOT__link_counter__593__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__593__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__593__value)));
            __Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__593__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__593__total;
        __Vtask_tb_link_queue__DOT__link_counter__595__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__595__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__595__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__595__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__595__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__596__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__595__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__595__offset)));
            __Vtask_tb_link_queue__DOT__link_read__596__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__596__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__596__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__596__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__596__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__596__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__596__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__596__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__596__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__596__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__596__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__596__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__596__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__596__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__596__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__596__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__596__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__596__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__596__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__596__unnamedblk15__DOT__cycle);
                }
                __Vlabel41: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__595__value 
                = __Vtask_tb_link_queue__DOT__link_read__596__data;
            __Vtask_tb_link_queue__DOT__link_counter__595__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__595__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__595__value)));
            __Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__595__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__595__total;
        __Vtask_tb_link_queue__DOT__link_counter__597__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__597__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__597__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__597__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__597__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__598__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__597__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__597__offset)));
            __Vtask_tb_link_queue__DOT__link_read__598__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__598__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__598__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__598__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__598__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__598__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__598__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__598__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__598__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__598__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__598__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__598__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__598__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__598__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__598__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__598__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__598__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__598__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__598__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__598__unnamedblk15__DOT__cycle);
                }
                __Vlabel42: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__597__value 
                = __Vtask_tb_link_queue__DOT__link_read__598__data;
            __Vtask_tb_link_queue__DOT__link_counter__597__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__597__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__597__value)));
            __Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__597__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__597__total;
        __Vtask_tb_link_queue__DOT__link_counter__599__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__599__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__599__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__599__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__599__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__600__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__599__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__599__offset)));
            __Vtask_tb_link_queue__DOT__link_read__600__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__600__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__600__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__600__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__600__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__600__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__600__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__600__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__600__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__600__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__600__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__600__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__600__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__600__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__600__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__600__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__600__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__600__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__600__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__600__unnamedblk15__DOT__cycle);
                }
                __Vlabel43: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__599__value 
                = __Vtask_tb_link_queue__DOT__link_read__600__data;
            __Vtask_tb_link_queue__DOT__link_counter__599__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__599__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__599__value)));
            __Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__599__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__599__total;
        __Vtask_tb_link_queue__DOT__link_counter__601__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__601__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__601__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__601__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__601__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__602__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__601__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__601__offset)));
            __Vtask_tb_link_queue__DOT__link_read__602__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__602__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__602__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__602__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__602__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__602__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__602__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__602__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__602__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__602__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__602__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__602__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__602__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__602__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__602__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__602__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__602__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__602__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__602__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__602__unnamedblk15__DOT__cycle);
                }
                __Vlabel44: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__601__value 
                = __Vtask_tb_link_queue__DOT__link_read__602__data;
            __Vtask_tb_link_queue__DOT__link_counter__601__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__601__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__601__value)));
            __Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__601__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__601__total;
        __Vtask_tb_link_queue__DOT__link_counter__603__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__603__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__603__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__603__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__603__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__604__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__603__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__603__offset)));
            __Vtask_tb_link_queue__DOT__link_read__604__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__604__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__604__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__604__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__604__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__604__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__604__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__604__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__604__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__604__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__604__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__604__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__604__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__604__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__604__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__604__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__604__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__604__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__604__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__604__unnamedblk15__DOT__cycle);
                }
                __Vlabel45: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__603__value 
                = __Vtask_tb_link_queue__DOT__link_read__604__data;
            __Vtask_tb_link_queue__DOT__link_counter__603__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__603__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__603__value)));
            __Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__603__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__603__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__605__message = "no replay with a round trip longer than the timeout"s;
        __Vtask_tb_link_queue__DOT__expect_that__605__condition 
            = VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__replays);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__605__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__606__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__605__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__606__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__607__message = "duplicates without a link loss"s;
        __Vtask_tb_link_queue__DOT__expect_that__607__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__607__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__608__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__607__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__608__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__609__message 
            = VL_SFORMATF_N_NX("%0d and %0d acks beyond the cells sent",0,
                               32,vlSelfRef.tb_link_queue__DOT__acks_ignored,
                               32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored) ;
        __Vtask_tb_link_queue__DOT__expect_that__609__condition 
            = ((0U == vlSelfRef.tb_link_queue__DOT__acks_ignored) 
               & (0U == vlSelfRef.tb_link_queue__DOT__far_acks_ignored));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__609__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__610__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__609__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__610__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__611__name = "long_delay"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__611__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__611__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__612__name = "up_skew"s;
                        __Vfunc_tb_link_queue__DOT__selected__612__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__612__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__612__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__612__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__612__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__612__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__612__Vfuncout))))) {
        VL_WRITEF_NX("TEST up_skew\n",0);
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
        vlSelfRef.tb_link_queue__DOT__up_skew = 0x00000177U;
        __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__615__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__615__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__615__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__615__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__615__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__615____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x000003e8U;
        __Vtask_tb_link_queue__DOT__drain__616__limit_us = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__drain__616__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__616__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__616__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__616__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel46;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__616__unnamedblk27__DOT__t);
            }
            __Vlabel46: ;
        }
        __Vtask_tb_link_queue__DOT__drain__616__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__616__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__616__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__616__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__616__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__616__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__616__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__616__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__616__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__617__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__617__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__616__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__616__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__616__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__616__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__616__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__618__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__618__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__619__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__619__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__619__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__619__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__619__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__619__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__620__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__620__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__621__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__621__address 
                = __Vtask_tb_link_queue__DOT__core_read__620__address;
            __Vtask_tb_link_queue__DOT__core_access__621__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__621__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__621__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__621__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__621__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__621__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__621__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__621__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__621__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__621__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__621__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__621__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__621__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__621__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__621__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__621__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__621__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__621__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__621__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__621__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__621__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__621__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__621__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel47;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__621__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__621__unnamedblk13__DOT__cycle);
                }
                __Vlabel47: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__620__data 
                = __Vtask_tb_link_queue__DOT__core_access__621__data;
            __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__620__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__622__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__622__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__616__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__623__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__623__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__623__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__623__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__623__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__623__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__623__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__623__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__624__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__624__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__624__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__624__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__624__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__625__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__624__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__624__offset)));
            __Vtask_tb_link_queue__DOT__link_read__625__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__625__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__625__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__625__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__625__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__625__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__625__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__625__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__625__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__625__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__625__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__625__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__625__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__625__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__625__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__625__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__625__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__625__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__625__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__625__unnamedblk15__DOT__cycle);
                }
                __Vlabel48: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__624__value 
                = __Vtask_tb_link_queue__DOT__link_read__625__data;
            __Vtask_tb_link_queue__DOT__link_counter__624__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__624__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__624__value)));
            __Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__624__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__624__total;
        __Vtask_tb_link_queue__DOT__link_counter__626__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__626__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__626__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__626__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__626__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__627__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__626__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__626__offset)));
            __Vtask_tb_link_queue__DOT__link_read__627__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__627__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__627__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__627__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__627__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__627__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__627__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__627__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__627__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__627__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__627__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__627__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__627__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__627__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__627__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__627__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__627__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__627__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__627__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__627__unnamedblk15__DOT__cycle);
                }
                __Vlabel49: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__626__value 
                = __Vtask_tb_link_queue__DOT__link_read__627__data;
            __Vtask_tb_link_queue__DOT__link_counter__626__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__626__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__626__value)));
            __Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__626__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__626__total;
        __Vtask_tb_link_queue__DOT__link_counter__628__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__628__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__628__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__628__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__628__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__629__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__628__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__628__offset)));
            __Vtask_tb_link_queue__DOT__link_read__629__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__629__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__629__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__629__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__629__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__629__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__629__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__629__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__629__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__629__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__629__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__629__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__629__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__629__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__629__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__629__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__629__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__629__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__629__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__629__unnamedblk15__DOT__cycle);
                }
                __Vlabel50: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__628__value 
                = __Vtask_tb_link_queue__DOT__link_read__629__data;
            __Vtask_tb_link_queue__DOT__link_counter__628__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__628__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__628__value)));
            __Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__628__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__628__total;
        __Vtask_tb_link_queue__DOT__link_counter__630__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__630__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__630__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__630__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__630__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__631__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__630__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__630__offset)));
            __Vtask_tb_link_queue__DOT__link_read__631__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__631__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__631__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__631__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__631__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__631__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__631__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__631__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__631__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__631__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__631__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__631__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__631__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__631__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__631__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__631__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__631__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__631__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__631__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__631__unnamedblk15__DOT__cycle);
                }
                __Vlabel51: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__630__value 
                = __Vtask_tb_link_queue__DOT__link_read__631__data;
            __Vtask_tb_link_queue__DOT__link_counter__630__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__630__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__630__value)));
            __Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__630__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__630__total;
        __Vtask_tb_link_queue__DOT__link_counter__632__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__632__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__632__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__632__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__632__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__633__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__632__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__632__offset)));
            __Vtask_tb_link_queue__DOT__link_read__633__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__633__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__633__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__633__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__633__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__633__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__633__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__633__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__633__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__633__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__633__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__633__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__633__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__633__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__633__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__633__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__633__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__633__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__633__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__633__unnamedblk15__DOT__cycle);
                }
                __Vlabel52: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__632__value 
                = __Vtask_tb_link_queue__DOT__link_read__633__data;
            __Vtask_tb_link_queue__DOT__link_counter__632__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__632__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__632__value)));
            __Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__632__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__632__total;
        __Vtask_tb_link_queue__DOT__link_counter__634__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__634__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__634__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__634__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__634__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__635__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__634__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__634__offset)));
            __Vtask_tb_link_queue__DOT__link_read__635__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__635__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__635__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__635__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__635__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__635__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__635__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__635__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__635__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__635__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__635__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__635__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__635__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__635__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__635__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__635__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__635__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__635__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__635__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__635__unnamedblk15__DOT__cycle);
                }
                __Vlabel53: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__634__value 
                = __Vtask_tb_link_queue__DOT__link_read__635__data;
            __Vtask_tb_link_queue__DOT__link_counter__634__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__634__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__634__value)));
            __Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__634__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__634__total;
        __Vtask_tb_link_queue__DOT__queue_counter__636__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__636__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__636__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__636__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__637__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__636__offset)));
            __Vtask_tb_link_queue__DOT__core_read__637__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__638__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__638__address 
                = __Vtask_tb_link_queue__DOT__core_read__637__address;
            __Vtask_tb_link_queue__DOT__core_access__638__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__638__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__638__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__638__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__638__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__638__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__638__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__638__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__638__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__638__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__638__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__638__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__638__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__638__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__638__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__638__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__638__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__638__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__638__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__638__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__638__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__638__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__638__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel54;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__638__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__638__unnamedblk13__DOT__cycle);
                }
                __Vlabel54: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__637__data 
                = __Vtask_tb_link_queue__DOT__core_access__638__data;
            __Vtask_tb_link_queue__DOT__queue_counter__636__value 
                = __Vtask_tb_link_queue__DOT__core_read__637__data;
            __Vtask_tb_link_queue__DOT__queue_counter__636__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__636__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__636__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__636__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__639__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__639__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__639__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__639__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__639__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__640__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__639__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__639__offset)));
            __Vtask_tb_link_queue__DOT__link_read__640__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__640__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__640__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__640__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__640__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__640__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__640__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__640__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__640__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__640__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__640__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__640__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__640__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__640__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__640__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__640__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__640__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__640__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__640__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__640__unnamedblk15__DOT__cycle);
                }
                __Vlabel55: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__639__value 
                = __Vtask_tb_link_queue__DOT__link_read__640__data;
            __Vtask_tb_link_queue__DOT__link_counter__639__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__639__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__639__value)));
            __Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__639__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__639__total;
        __Vtask_tb_link_queue__DOT__link_counter__641__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__641__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__641__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__641__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__641__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__642__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__641__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__641__offset)));
            __Vtask_tb_link_queue__DOT__link_read__642__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__642__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__642__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__642__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__642__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__642__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__642__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__642__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__642__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__642__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__642__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__642__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__642__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__642__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__642__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__642__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__642__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__642__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__642__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__642__unnamedblk15__DOT__cycle);
                }
                __Vlabel56: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__641__value 
                = __Vtask_tb_link_queue__DOT__link_read__642__data;
            __Vtask_tb_link_queue__DOT__link_counter__641__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__641__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__641__value)));
            __Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__641__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__641__total;
        __Vtask_tb_link_queue__DOT__link_counter__643__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__643__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__643__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__643__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__643__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__644__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__643__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__643__offset)));
            __Vtask_tb_link_queue__DOT__link_read__644__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__644__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__644__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__644__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__644__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__644__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__644__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__644__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__644__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__644__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__644__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__644__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__644__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__644__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__644__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__644__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__644__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__644__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__644__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__644__unnamedblk15__DOT__cycle);
                }
                __Vlabel57: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__643__value 
                = __Vtask_tb_link_queue__DOT__link_read__644__data;
            __Vtask_tb_link_queue__DOT__link_counter__643__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__643__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__643__value)));
            __Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__643__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__643__total;
        __Vtask_tb_link_queue__DOT__link_counter__645__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__645__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__645__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__645__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__645__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__646__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__645__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__645__offset)));
            __Vtask_tb_link_queue__DOT__link_read__646__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__646__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__646__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__646__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__646__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__646__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__646__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__646__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__646__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__646__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__646__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__646__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__646__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__646__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__646__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__646__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__646__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__646__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__646__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__646__unnamedblk15__DOT__cycle);
                }
                __Vlabel58: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__645__value 
                = __Vtask_tb_link_queue__DOT__link_read__646__data;
            __Vtask_tb_link_queue__DOT__link_counter__645__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__645__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__645__value)));
            __Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__645__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__645__total;
        __Vtask_tb_link_queue__DOT__link_counter__647__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__647__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__647__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__647__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__647__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__648__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__647__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__647__offset)));
            __Vtask_tb_link_queue__DOT__link_read__648__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__648__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__648__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__648__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__648__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__648__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__648__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__648__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__648__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__648__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__648__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__648__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__648__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__648__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__648__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__648__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__648__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__648__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__648__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__648__unnamedblk15__DOT__cycle);
                }
                __Vlabel59: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__647__value 
                = __Vtask_tb_link_queue__DOT__link_read__648__data;
            __Vtask_tb_link_queue__DOT__link_counter__647__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__647__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__647__value)));
            __Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__647__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__647__total;
        __Vtask_tb_link_queue__DOT__link_counter__649__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__649__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__649__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__649__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__649__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__650__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__649__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__649__offset)));
            __Vtask_tb_link_queue__DOT__link_read__650__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__650__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__650__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__650__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__650__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__650__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__650__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__650__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__650__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__650__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__650__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__650__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__650__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__650__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__650__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__650__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__650__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__650__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__650__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__650__unnamedblk15__DOT__cycle);
                }
                __Vlabel60: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__649__value 
                = __Vtask_tb_link_queue__DOT__link_read__650__data;
            __Vtask_tb_link_queue__DOT__link_counter__649__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__649__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__649__value)));
            __Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__649__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__649__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__651__message = "duplicates without a link loss"s;
        __Vtask_tb_link_queue__DOT__expect_that__651__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__651__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__652__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__651__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__652__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__653__name = "up_skew"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__653__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__653__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    co_return;
}
