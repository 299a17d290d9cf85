// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0(Vtb_link_queue___024root* vlSelf);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__1(Vtb_link_queue___024root* vlSelf);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__2(Vtb_link_queue___024root* vlSelf);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__3(Vtb_link_queue___024root* vlSelf);

void Vtb_link_queue___024root___eval_initial(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_forward = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_reverse = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_forward = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_reverse = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_forward = 0U;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_reverse = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid = 0U;
    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0(vlSelf);
    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__1(vlSelf);
    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__2(vlSelf);
    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__3(vlSelf);
}

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__0(Vtb_link_queue___024root* vlSelf);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__1(Vtb_link_queue___024root* vlSelf);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__2(Vtb_link_queue___024root* vlSelf);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3(Vtb_link_queue___024root* vlSelf);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4(Vtb_link_queue___024root* vlSelf);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    co_await Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__0(vlSelf);
    co_await Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__1(vlSelf);
    co_await Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__2(vlSelf);
    co_await Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3(vlSelf);
    co_await Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4(vlSelf);
    co_return;
}

void Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_hf279a518__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__99__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__99__Vfuncout = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_before;
    __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_before = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_after;
    __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_after = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_before;
    __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_before = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_after;
    __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_after = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__value;
    __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__value = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__102__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__102__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__limit_us;
    __Vtask_tb_link_queue__DOT__drain__103__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__103__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__missing;
    __Vtask_tb_link_queue__DOT__drain__103__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__103__lost;
    __Vtask_tb_link_queue__DOT__drain__103__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__107__address;
    __Vtask_tb_link_queue__DOT__core_read__107__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__107__data;
    __Vtask_tb_link_queue__DOT__core_read__107__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__108__write;
    __Vtask_tb_link_queue__DOT__core_access__108__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__108__address;
    __Vtask_tb_link_queue__DOT__core_access__108__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__108__write_data;
    __Vtask_tb_link_queue__DOT__core_access__108__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__108__data;
    __Vtask_tb_link_queue__DOT__core_access__108__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__108__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__108__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__110__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__110__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__110__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__110__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__111__far;
    __Vtask_tb_link_queue__DOT__link_counter__111__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__111__offset;
    __Vtask_tb_link_queue__DOT__link_counter__111__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__111__total;
    __Vtask_tb_link_queue__DOT__link_counter__111__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__111__value;
    __Vtask_tb_link_queue__DOT__link_counter__111__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__112__address;
    __Vtask_tb_link_queue__DOT__link_read__112__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__112__data;
    __Vtask_tb_link_queue__DOT__link_read__112__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__112__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__112__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__113__far;
    __Vtask_tb_link_queue__DOT__link_counter__113__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__113__offset;
    __Vtask_tb_link_queue__DOT__link_counter__113__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__113__total;
    __Vtask_tb_link_queue__DOT__link_counter__113__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__113__value;
    __Vtask_tb_link_queue__DOT__link_counter__113__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__114__address;
    __Vtask_tb_link_queue__DOT__link_read__114__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__114__data;
    __Vtask_tb_link_queue__DOT__link_read__114__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__114__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__114__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__115__far;
    __Vtask_tb_link_queue__DOT__link_counter__115__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__115__offset;
    __Vtask_tb_link_queue__DOT__link_counter__115__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__115__total;
    __Vtask_tb_link_queue__DOT__link_counter__115__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__115__value;
    __Vtask_tb_link_queue__DOT__link_counter__115__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__116__address;
    __Vtask_tb_link_queue__DOT__link_read__116__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__116__data;
    __Vtask_tb_link_queue__DOT__link_read__116__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__116__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__116__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__117__far;
    __Vtask_tb_link_queue__DOT__link_counter__117__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__117__offset;
    __Vtask_tb_link_queue__DOT__link_counter__117__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__117__total;
    __Vtask_tb_link_queue__DOT__link_counter__117__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__117__value;
    __Vtask_tb_link_queue__DOT__link_counter__117__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__118__address;
    __Vtask_tb_link_queue__DOT__link_read__118__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__118__data;
    __Vtask_tb_link_queue__DOT__link_read__118__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__118__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__118__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__119__far;
    __Vtask_tb_link_queue__DOT__link_counter__119__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__119__offset;
    __Vtask_tb_link_queue__DOT__link_counter__119__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__119__total;
    __Vtask_tb_link_queue__DOT__link_counter__119__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__119__value;
    __Vtask_tb_link_queue__DOT__link_counter__119__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__120__address;
    __Vtask_tb_link_queue__DOT__link_read__120__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__120__data;
    __Vtask_tb_link_queue__DOT__link_read__120__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__120__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__120__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__121__far;
    __Vtask_tb_link_queue__DOT__link_counter__121__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__121__offset;
    __Vtask_tb_link_queue__DOT__link_counter__121__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__121__total;
    __Vtask_tb_link_queue__DOT__link_counter__121__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__121__value;
    __Vtask_tb_link_queue__DOT__link_counter__121__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__122__address;
    __Vtask_tb_link_queue__DOT__link_read__122__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__122__data;
    __Vtask_tb_link_queue__DOT__link_read__122__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__122__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__122__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__123__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__123__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__123__total;
    __Vtask_tb_link_queue__DOT__queue_counter__123__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__123__value;
    __Vtask_tb_link_queue__DOT__queue_counter__123__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__124__address;
    __Vtask_tb_link_queue__DOT__core_read__124__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__124__data;
    __Vtask_tb_link_queue__DOT__core_read__124__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__125__write;
    __Vtask_tb_link_queue__DOT__core_access__125__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__125__address;
    __Vtask_tb_link_queue__DOT__core_access__125__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__125__write_data;
    __Vtask_tb_link_queue__DOT__core_access__125__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__125__data;
    __Vtask_tb_link_queue__DOT__core_access__125__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__125__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__125__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__126__far;
    __Vtask_tb_link_queue__DOT__link_counter__126__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__126__offset;
    __Vtask_tb_link_queue__DOT__link_counter__126__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__126__total;
    __Vtask_tb_link_queue__DOT__link_counter__126__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__126__value;
    __Vtask_tb_link_queue__DOT__link_counter__126__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__127__address;
    __Vtask_tb_link_queue__DOT__link_read__127__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__127__data;
    __Vtask_tb_link_queue__DOT__link_read__127__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__127__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__127__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__128__far;
    __Vtask_tb_link_queue__DOT__link_counter__128__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__128__offset;
    __Vtask_tb_link_queue__DOT__link_counter__128__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__128__total;
    __Vtask_tb_link_queue__DOT__link_counter__128__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__128__value;
    __Vtask_tb_link_queue__DOT__link_counter__128__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__129__address;
    __Vtask_tb_link_queue__DOT__link_read__129__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__129__data;
    __Vtask_tb_link_queue__DOT__link_read__129__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__129__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__129__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__130__far;
    __Vtask_tb_link_queue__DOT__link_counter__130__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__130__offset;
    __Vtask_tb_link_queue__DOT__link_counter__130__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__130__total;
    __Vtask_tb_link_queue__DOT__link_counter__130__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__130__value;
    __Vtask_tb_link_queue__DOT__link_counter__130__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__131__address;
    __Vtask_tb_link_queue__DOT__link_read__131__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__131__data;
    __Vtask_tb_link_queue__DOT__link_read__131__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__131__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__131__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__132__far;
    __Vtask_tb_link_queue__DOT__link_counter__132__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__132__offset;
    __Vtask_tb_link_queue__DOT__link_counter__132__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__132__total;
    __Vtask_tb_link_queue__DOT__link_counter__132__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__132__value;
    __Vtask_tb_link_queue__DOT__link_counter__132__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__133__address;
    __Vtask_tb_link_queue__DOT__link_read__133__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__133__data;
    __Vtask_tb_link_queue__DOT__link_read__133__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__133__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__133__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__134__far;
    __Vtask_tb_link_queue__DOT__link_counter__134__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__134__offset;
    __Vtask_tb_link_queue__DOT__link_counter__134__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__134__total;
    __Vtask_tb_link_queue__DOT__link_counter__134__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__134__value;
    __Vtask_tb_link_queue__DOT__link_counter__134__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__135__address;
    __Vtask_tb_link_queue__DOT__link_read__135__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__135__data;
    __Vtask_tb_link_queue__DOT__link_read__135__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__135__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__135__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__136__far;
    __Vtask_tb_link_queue__DOT__link_counter__136__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__136__offset;
    __Vtask_tb_link_queue__DOT__link_counter__136__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__136__total;
    __Vtask_tb_link_queue__DOT__link_counter__136__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__136__value;
    __Vtask_tb_link_queue__DOT__link_counter__136__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__137__address;
    __Vtask_tb_link_queue__DOT__link_read__137__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__137__data;
    __Vtask_tb_link_queue__DOT__link_read__137__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__137__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__137__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__138__condition;
    __Vtask_tb_link_queue__DOT__expect_that__138__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__140__condition;
    __Vtask_tb_link_queue__DOT__expect_that__140__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__142__condition;
    __Vtask_tb_link_queue__DOT__expect_that__142__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__144__condition;
    __Vtask_tb_link_queue__DOT__expect_that__144__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__146__condition;
    __Vtask_tb_link_queue__DOT__expect_that__146__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__148__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__148__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__148__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__148__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__149__far;
    __Vtask_tb_link_queue__DOT__link_counter__149__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__149__offset;
    __Vtask_tb_link_queue__DOT__link_counter__149__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__149__total;
    __Vtask_tb_link_queue__DOT__link_counter__149__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__149__value;
    __Vtask_tb_link_queue__DOT__link_counter__149__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__150__address;
    __Vtask_tb_link_queue__DOT__link_read__150__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__150__data;
    __Vtask_tb_link_queue__DOT__link_read__150__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__150__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__150__unnamedblk15__DOT__cycle = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__151__address;
    __Vtask_tb_link_queue__DOT__core_read__151__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__151__data;
    __Vtask_tb_link_queue__DOT__core_read__151__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__152__write;
    __Vtask_tb_link_queue__DOT__core_access__152__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__152__address;
    __Vtask_tb_link_queue__DOT__core_access__152__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__152__write_data;
    __Vtask_tb_link_queue__DOT__core_access__152__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__152__data;
    __Vtask_tb_link_queue__DOT__core_access__152__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__152__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__152__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__153__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__153__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__153__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__153__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__154__far;
    __Vtask_tb_link_queue__DOT__link_counter__154__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__154__offset;
    __Vtask_tb_link_queue__DOT__link_counter__154__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__154__total;
    __Vtask_tb_link_queue__DOT__link_counter__154__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__154__value;
    __Vtask_tb_link_queue__DOT__link_counter__154__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__155__address;
    __Vtask_tb_link_queue__DOT__link_read__155__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__155__data;
    __Vtask_tb_link_queue__DOT__link_read__155__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__155__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__155__unnamedblk15__DOT__cycle = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__156__address;
    __Vtask_tb_link_queue__DOT__core_read__156__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__156__data;
    __Vtask_tb_link_queue__DOT__core_read__156__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__157__write;
    __Vtask_tb_link_queue__DOT__core_access__157__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__157__address;
    __Vtask_tb_link_queue__DOT__core_access__157__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__157__write_data;
    __Vtask_tb_link_queue__DOT__core_access__157__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__157__data;
    __Vtask_tb_link_queue__DOT__core_access__157__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__157__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__157__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__158__condition;
    __Vtask_tb_link_queue__DOT__expect_that__158__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__160__condition;
    __Vtask_tb_link_queue__DOT__expect_that__160__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__163__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__163__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__166__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__166__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__limit_us;
    __Vtask_tb_link_queue__DOT__drain__167__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__167__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__missing;
    __Vtask_tb_link_queue__DOT__drain__167__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__167__lost;
    __Vtask_tb_link_queue__DOT__drain__167__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__171__address;
    __Vtask_tb_link_queue__DOT__core_read__171__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__171__data;
    __Vtask_tb_link_queue__DOT__core_read__171__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__172__write;
    __Vtask_tb_link_queue__DOT__core_access__172__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__172__address;
    __Vtask_tb_link_queue__DOT__core_access__172__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__172__write_data;
    __Vtask_tb_link_queue__DOT__core_access__172__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__172__data;
    __Vtask_tb_link_queue__DOT__core_access__172__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__172__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__172__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__174__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__174__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__174__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__174__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__175__far;
    __Vtask_tb_link_queue__DOT__link_counter__175__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__175__offset;
    __Vtask_tb_link_queue__DOT__link_counter__175__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__175__total;
    __Vtask_tb_link_queue__DOT__link_counter__175__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__175__value;
    __Vtask_tb_link_queue__DOT__link_counter__175__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__176__address;
    __Vtask_tb_link_queue__DOT__link_read__176__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__176__data;
    __Vtask_tb_link_queue__DOT__link_read__176__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__176__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__176__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__177__far;
    __Vtask_tb_link_queue__DOT__link_counter__177__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__177__offset;
    __Vtask_tb_link_queue__DOT__link_counter__177__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__177__total;
    __Vtask_tb_link_queue__DOT__link_counter__177__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__177__value;
    __Vtask_tb_link_queue__DOT__link_counter__177__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__178__address;
    __Vtask_tb_link_queue__DOT__link_read__178__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__178__data;
    __Vtask_tb_link_queue__DOT__link_read__178__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__178__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__178__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__179__far;
    __Vtask_tb_link_queue__DOT__link_counter__179__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__179__offset;
    __Vtask_tb_link_queue__DOT__link_counter__179__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__179__total;
    __Vtask_tb_link_queue__DOT__link_counter__179__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__179__value;
    __Vtask_tb_link_queue__DOT__link_counter__179__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__180__address;
    __Vtask_tb_link_queue__DOT__link_read__180__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__180__data;
    __Vtask_tb_link_queue__DOT__link_read__180__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__180__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__180__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__181__far;
    __Vtask_tb_link_queue__DOT__link_counter__181__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__181__offset;
    __Vtask_tb_link_queue__DOT__link_counter__181__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__181__total;
    __Vtask_tb_link_queue__DOT__link_counter__181__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__181__value;
    __Vtask_tb_link_queue__DOT__link_counter__181__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__182__address;
    __Vtask_tb_link_queue__DOT__link_read__182__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__182__data;
    __Vtask_tb_link_queue__DOT__link_read__182__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__182__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__182__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__183__far;
    __Vtask_tb_link_queue__DOT__link_counter__183__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__183__offset;
    __Vtask_tb_link_queue__DOT__link_counter__183__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__183__total;
    __Vtask_tb_link_queue__DOT__link_counter__183__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__183__value;
    __Vtask_tb_link_queue__DOT__link_counter__183__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__184__address;
    __Vtask_tb_link_queue__DOT__link_read__184__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__184__data;
    __Vtask_tb_link_queue__DOT__link_read__184__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__184__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__184__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__185__far;
    __Vtask_tb_link_queue__DOT__link_counter__185__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__185__offset;
    __Vtask_tb_link_queue__DOT__link_counter__185__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__185__total;
    __Vtask_tb_link_queue__DOT__link_counter__185__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__185__value;
    __Vtask_tb_link_queue__DOT__link_counter__185__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__186__address;
    __Vtask_tb_link_queue__DOT__link_read__186__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__186__data;
    __Vtask_tb_link_queue__DOT__link_read__186__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__186__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__186__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__187__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__187__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__187__total;
    __Vtask_tb_link_queue__DOT__queue_counter__187__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__187__value;
    __Vtask_tb_link_queue__DOT__queue_counter__187__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__188__address;
    __Vtask_tb_link_queue__DOT__core_read__188__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__188__data;
    __Vtask_tb_link_queue__DOT__core_read__188__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__189__write;
    __Vtask_tb_link_queue__DOT__core_access__189__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__189__address;
    __Vtask_tb_link_queue__DOT__core_access__189__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__189__write_data;
    __Vtask_tb_link_queue__DOT__core_access__189__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__189__data;
    __Vtask_tb_link_queue__DOT__core_access__189__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__189__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__189__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__190__far;
    __Vtask_tb_link_queue__DOT__link_counter__190__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__190__offset;
    __Vtask_tb_link_queue__DOT__link_counter__190__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__190__total;
    __Vtask_tb_link_queue__DOT__link_counter__190__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__190__value;
    __Vtask_tb_link_queue__DOT__link_counter__190__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__191__address;
    __Vtask_tb_link_queue__DOT__link_read__191__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__191__data;
    __Vtask_tb_link_queue__DOT__link_read__191__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__191__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__191__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__192__far;
    __Vtask_tb_link_queue__DOT__link_counter__192__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__192__offset;
    __Vtask_tb_link_queue__DOT__link_counter__192__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__192__total;
    __Vtask_tb_link_queue__DOT__link_counter__192__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__192__value;
    __Vtask_tb_link_queue__DOT__link_counter__192__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__193__address;
    __Vtask_tb_link_queue__DOT__link_read__193__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__193__data;
    __Vtask_tb_link_queue__DOT__link_read__193__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__193__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__193__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__194__far;
    __Vtask_tb_link_queue__DOT__link_counter__194__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__194__offset;
    __Vtask_tb_link_queue__DOT__link_counter__194__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__194__total;
    __Vtask_tb_link_queue__DOT__link_counter__194__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__194__value;
    __Vtask_tb_link_queue__DOT__link_counter__194__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__195__address;
    __Vtask_tb_link_queue__DOT__link_read__195__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__195__data;
    __Vtask_tb_link_queue__DOT__link_read__195__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__195__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__195__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__196__far;
    __Vtask_tb_link_queue__DOT__link_counter__196__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__196__offset;
    __Vtask_tb_link_queue__DOT__link_counter__196__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__196__total;
    __Vtask_tb_link_queue__DOT__link_counter__196__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__196__value;
    __Vtask_tb_link_queue__DOT__link_counter__196__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__197__address;
    __Vtask_tb_link_queue__DOT__link_read__197__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__197__data;
    __Vtask_tb_link_queue__DOT__link_read__197__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__197__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__197__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__198__far;
    __Vtask_tb_link_queue__DOT__link_counter__198__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__198__offset;
    __Vtask_tb_link_queue__DOT__link_counter__198__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__198__total;
    __Vtask_tb_link_queue__DOT__link_counter__198__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__198__value;
    __Vtask_tb_link_queue__DOT__link_counter__198__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__199__address;
    __Vtask_tb_link_queue__DOT__link_read__199__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__199__data;
    __Vtask_tb_link_queue__DOT__link_read__199__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__199__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__199__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__200__far;
    __Vtask_tb_link_queue__DOT__link_counter__200__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__200__offset;
    __Vtask_tb_link_queue__DOT__link_counter__200__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__200__total;
    __Vtask_tb_link_queue__DOT__link_counter__200__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__200__value;
    __Vtask_tb_link_queue__DOT__link_counter__200__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__201__address;
    __Vtask_tb_link_queue__DOT__link_read__201__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__201__data;
    __Vtask_tb_link_queue__DOT__link_read__201__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__201__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__201__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__202__condition;
    __Vtask_tb_link_queue__DOT__expect_that__202__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__204__condition;
    __Vtask_tb_link_queue__DOT__expect_that__204__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__206__condition;
    __Vtask_tb_link_queue__DOT__expect_that__206__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__209__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__209__Vfuncout = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__212__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__212__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__limit_us;
    __Vtask_tb_link_queue__DOT__drain__213__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__213__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__missing;
    __Vtask_tb_link_queue__DOT__drain__213__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__213__lost;
    __Vtask_tb_link_queue__DOT__drain__213__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__217__address;
    __Vtask_tb_link_queue__DOT__core_read__217__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__217__data;
    __Vtask_tb_link_queue__DOT__core_read__217__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__218__write;
    __Vtask_tb_link_queue__DOT__core_access__218__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__218__address;
    __Vtask_tb_link_queue__DOT__core_access__218__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__218__write_data;
    __Vtask_tb_link_queue__DOT__core_access__218__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__218__data;
    __Vtask_tb_link_queue__DOT__core_access__218__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__218__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__218__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__220__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__220__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__220__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__220__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__221__far;
    __Vtask_tb_link_queue__DOT__link_counter__221__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__221__offset;
    __Vtask_tb_link_queue__DOT__link_counter__221__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__221__total;
    __Vtask_tb_link_queue__DOT__link_counter__221__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__221__value;
    __Vtask_tb_link_queue__DOT__link_counter__221__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__222__address;
    __Vtask_tb_link_queue__DOT__link_read__222__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__222__data;
    __Vtask_tb_link_queue__DOT__link_read__222__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__222__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__222__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__223__far;
    __Vtask_tb_link_queue__DOT__link_counter__223__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__223__offset;
    __Vtask_tb_link_queue__DOT__link_counter__223__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__223__total;
    __Vtask_tb_link_queue__DOT__link_counter__223__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__223__value;
    __Vtask_tb_link_queue__DOT__link_counter__223__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__224__address;
    __Vtask_tb_link_queue__DOT__link_read__224__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__224__data;
    __Vtask_tb_link_queue__DOT__link_read__224__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__224__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__224__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__225__far;
    __Vtask_tb_link_queue__DOT__link_counter__225__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__225__offset;
    __Vtask_tb_link_queue__DOT__link_counter__225__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__225__total;
    __Vtask_tb_link_queue__DOT__link_counter__225__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__225__value;
    __Vtask_tb_link_queue__DOT__link_counter__225__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__226__address;
    __Vtask_tb_link_queue__DOT__link_read__226__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__226__data;
    __Vtask_tb_link_queue__DOT__link_read__226__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__226__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__226__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__227__far;
    __Vtask_tb_link_queue__DOT__link_counter__227__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__227__offset;
    __Vtask_tb_link_queue__DOT__link_counter__227__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__227__total;
    __Vtask_tb_link_queue__DOT__link_counter__227__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__227__value;
    __Vtask_tb_link_queue__DOT__link_counter__227__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__228__address;
    __Vtask_tb_link_queue__DOT__link_read__228__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__228__data;
    __Vtask_tb_link_queue__DOT__link_read__228__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__228__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__228__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__229__far;
    __Vtask_tb_link_queue__DOT__link_counter__229__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__229__offset;
    __Vtask_tb_link_queue__DOT__link_counter__229__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__229__total;
    __Vtask_tb_link_queue__DOT__link_counter__229__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__229__value;
    __Vtask_tb_link_queue__DOT__link_counter__229__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__230__address;
    __Vtask_tb_link_queue__DOT__link_read__230__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__230__data;
    __Vtask_tb_link_queue__DOT__link_read__230__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__230__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__230__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__231__far;
    __Vtask_tb_link_queue__DOT__link_counter__231__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__231__offset;
    __Vtask_tb_link_queue__DOT__link_counter__231__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__231__total;
    __Vtask_tb_link_queue__DOT__link_counter__231__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__231__value;
    __Vtask_tb_link_queue__DOT__link_counter__231__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__232__address;
    __Vtask_tb_link_queue__DOT__link_read__232__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__232__data;
    __Vtask_tb_link_queue__DOT__link_read__232__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__232__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__232__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__233__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__233__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__233__total;
    __Vtask_tb_link_queue__DOT__queue_counter__233__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__233__value;
    __Vtask_tb_link_queue__DOT__queue_counter__233__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__234__address;
    __Vtask_tb_link_queue__DOT__core_read__234__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__234__data;
    __Vtask_tb_link_queue__DOT__core_read__234__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__235__write;
    __Vtask_tb_link_queue__DOT__core_access__235__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__235__address;
    __Vtask_tb_link_queue__DOT__core_access__235__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__235__write_data;
    __Vtask_tb_link_queue__DOT__core_access__235__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__235__data;
    __Vtask_tb_link_queue__DOT__core_access__235__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__235__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__235__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__236__far;
    __Vtask_tb_link_queue__DOT__link_counter__236__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__236__offset;
    __Vtask_tb_link_queue__DOT__link_counter__236__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__236__total;
    __Vtask_tb_link_queue__DOT__link_counter__236__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__236__value;
    __Vtask_tb_link_queue__DOT__link_counter__236__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__237__address;
    __Vtask_tb_link_queue__DOT__link_read__237__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__237__data;
    __Vtask_tb_link_queue__DOT__link_read__237__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__237__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__237__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__238__far;
    __Vtask_tb_link_queue__DOT__link_counter__238__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__238__offset;
    __Vtask_tb_link_queue__DOT__link_counter__238__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__238__total;
    __Vtask_tb_link_queue__DOT__link_counter__238__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__238__value;
    __Vtask_tb_link_queue__DOT__link_counter__238__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__239__address;
    __Vtask_tb_link_queue__DOT__link_read__239__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__239__data;
    __Vtask_tb_link_queue__DOT__link_read__239__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__239__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__239__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__240__far;
    __Vtask_tb_link_queue__DOT__link_counter__240__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__240__offset;
    __Vtask_tb_link_queue__DOT__link_counter__240__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__240__total;
    __Vtask_tb_link_queue__DOT__link_counter__240__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__240__value;
    __Vtask_tb_link_queue__DOT__link_counter__240__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__241__address;
    __Vtask_tb_link_queue__DOT__link_read__241__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__241__data;
    __Vtask_tb_link_queue__DOT__link_read__241__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__241__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__241__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__242__far;
    __Vtask_tb_link_queue__DOT__link_counter__242__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__242__offset;
    __Vtask_tb_link_queue__DOT__link_counter__242__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__242__total;
    __Vtask_tb_link_queue__DOT__link_counter__242__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__242__value;
    __Vtask_tb_link_queue__DOT__link_counter__242__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__243__address;
    __Vtask_tb_link_queue__DOT__link_read__243__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__243__data;
    __Vtask_tb_link_queue__DOT__link_read__243__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__243__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__243__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__244__far;
    __Vtask_tb_link_queue__DOT__link_counter__244__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__244__offset;
    __Vtask_tb_link_queue__DOT__link_counter__244__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__244__total;
    __Vtask_tb_link_queue__DOT__link_counter__244__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__244__value;
    __Vtask_tb_link_queue__DOT__link_counter__244__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__245__address;
    __Vtask_tb_link_queue__DOT__link_read__245__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__245__data;
    __Vtask_tb_link_queue__DOT__link_read__245__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__245__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__245__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__246__far;
    __Vtask_tb_link_queue__DOT__link_counter__246__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__246__offset;
    __Vtask_tb_link_queue__DOT__link_counter__246__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__246__total;
    __Vtask_tb_link_queue__DOT__link_counter__246__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__246__value;
    __Vtask_tb_link_queue__DOT__link_counter__246__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__247__address;
    __Vtask_tb_link_queue__DOT__link_read__247__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__247__data;
    __Vtask_tb_link_queue__DOT__link_read__247__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__247__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__247__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__248__condition;
    __Vtask_tb_link_queue__DOT__expect_that__248__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__250__condition;
    __Vtask_tb_link_queue__DOT__expect_that__250__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__252__condition;
    __Vtask_tb_link_queue__DOT__expect_that__252__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__255__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__255__Vfuncout = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__test_respray__256__counted;
    __Vtask_tb_link_queue__DOT__test_respray__256__counted = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__258__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__258__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__limit_us;
    __Vtask_tb_link_queue__DOT__drain__259__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__259__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__missing;
    __Vtask_tb_link_queue__DOT__drain__259__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__259__lost;
    __Vtask_tb_link_queue__DOT__drain__259__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__263__address;
    __Vtask_tb_link_queue__DOT__core_read__263__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__263__data;
    __Vtask_tb_link_queue__DOT__core_read__263__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__264__write;
    __Vtask_tb_link_queue__DOT__core_access__264__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__264__address;
    __Vtask_tb_link_queue__DOT__core_access__264__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__264__write_data;
    __Vtask_tb_link_queue__DOT__core_access__264__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__264__data;
    __Vtask_tb_link_queue__DOT__core_access__264__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__264__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__264__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__266__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__266__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__266__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__266__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__267__far;
    __Vtask_tb_link_queue__DOT__link_counter__267__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__267__offset;
    __Vtask_tb_link_queue__DOT__link_counter__267__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__267__total;
    __Vtask_tb_link_queue__DOT__link_counter__267__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__267__value;
    __Vtask_tb_link_queue__DOT__link_counter__267__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__268__address;
    __Vtask_tb_link_queue__DOT__link_read__268__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__268__data;
    __Vtask_tb_link_queue__DOT__link_read__268__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__268__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__268__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__269__far;
    __Vtask_tb_link_queue__DOT__link_counter__269__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__269__offset;
    __Vtask_tb_link_queue__DOT__link_counter__269__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__269__total;
    __Vtask_tb_link_queue__DOT__link_counter__269__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__269__value;
    __Vtask_tb_link_queue__DOT__link_counter__269__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__270__address;
    __Vtask_tb_link_queue__DOT__link_read__270__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__270__data;
    __Vtask_tb_link_queue__DOT__link_read__270__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__270__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__270__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__271__far;
    __Vtask_tb_link_queue__DOT__link_counter__271__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__271__offset;
    __Vtask_tb_link_queue__DOT__link_counter__271__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__271__total;
    __Vtask_tb_link_queue__DOT__link_counter__271__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__271__value;
    __Vtask_tb_link_queue__DOT__link_counter__271__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__272__address;
    __Vtask_tb_link_queue__DOT__link_read__272__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__272__data;
    __Vtask_tb_link_queue__DOT__link_read__272__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__272__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__272__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__273__far;
    __Vtask_tb_link_queue__DOT__link_counter__273__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__273__offset;
    __Vtask_tb_link_queue__DOT__link_counter__273__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__273__total;
    __Vtask_tb_link_queue__DOT__link_counter__273__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__273__value;
    __Vtask_tb_link_queue__DOT__link_counter__273__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__274__address;
    __Vtask_tb_link_queue__DOT__link_read__274__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__274__data;
    __Vtask_tb_link_queue__DOT__link_read__274__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__274__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__274__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__275__far;
    __Vtask_tb_link_queue__DOT__link_counter__275__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__275__offset;
    __Vtask_tb_link_queue__DOT__link_counter__275__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__275__total;
    __Vtask_tb_link_queue__DOT__link_counter__275__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__275__value;
    __Vtask_tb_link_queue__DOT__link_counter__275__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__276__address;
    __Vtask_tb_link_queue__DOT__link_read__276__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__276__data;
    __Vtask_tb_link_queue__DOT__link_read__276__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__276__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__276__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__277__far;
    __Vtask_tb_link_queue__DOT__link_counter__277__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__277__offset;
    __Vtask_tb_link_queue__DOT__link_counter__277__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__277__total;
    __Vtask_tb_link_queue__DOT__link_counter__277__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__277__value;
    __Vtask_tb_link_queue__DOT__link_counter__277__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__278__address;
    __Vtask_tb_link_queue__DOT__link_read__278__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__278__data;
    __Vtask_tb_link_queue__DOT__link_read__278__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__278__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__278__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__279__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__279__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__279__total;
    __Vtask_tb_link_queue__DOT__queue_counter__279__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__279__value;
    __Vtask_tb_link_queue__DOT__queue_counter__279__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__280__address;
    __Vtask_tb_link_queue__DOT__core_read__280__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__280__data;
    __Vtask_tb_link_queue__DOT__core_read__280__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__281__write;
    __Vtask_tb_link_queue__DOT__core_access__281__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__281__address;
    __Vtask_tb_link_queue__DOT__core_access__281__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__281__write_data;
    __Vtask_tb_link_queue__DOT__core_access__281__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__281__data;
    __Vtask_tb_link_queue__DOT__core_access__281__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__281__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__281__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__282__far;
    __Vtask_tb_link_queue__DOT__link_counter__282__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__282__offset;
    __Vtask_tb_link_queue__DOT__link_counter__282__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__282__total;
    __Vtask_tb_link_queue__DOT__link_counter__282__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__282__value;
    __Vtask_tb_link_queue__DOT__link_counter__282__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__283__address;
    __Vtask_tb_link_queue__DOT__link_read__283__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__283__data;
    __Vtask_tb_link_queue__DOT__link_read__283__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__283__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__283__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__284__far;
    __Vtask_tb_link_queue__DOT__link_counter__284__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__284__offset;
    __Vtask_tb_link_queue__DOT__link_counter__284__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__284__total;
    __Vtask_tb_link_queue__DOT__link_counter__284__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__284__value;
    __Vtask_tb_link_queue__DOT__link_counter__284__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__285__address;
    __Vtask_tb_link_queue__DOT__link_read__285__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__285__data;
    __Vtask_tb_link_queue__DOT__link_read__285__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__285__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__285__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__286__far;
    __Vtask_tb_link_queue__DOT__link_counter__286__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__286__offset;
    __Vtask_tb_link_queue__DOT__link_counter__286__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__286__total;
    __Vtask_tb_link_queue__DOT__link_counter__286__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__286__value;
    __Vtask_tb_link_queue__DOT__link_counter__286__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__287__address;
    __Vtask_tb_link_queue__DOT__link_read__287__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__287__data;
    __Vtask_tb_link_queue__DOT__link_read__287__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__287__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__287__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__288__far;
    __Vtask_tb_link_queue__DOT__link_counter__288__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__288__offset;
    __Vtask_tb_link_queue__DOT__link_counter__288__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__288__total;
    __Vtask_tb_link_queue__DOT__link_counter__288__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__288__value;
    __Vtask_tb_link_queue__DOT__link_counter__288__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__289__address;
    __Vtask_tb_link_queue__DOT__link_read__289__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__289__data;
    __Vtask_tb_link_queue__DOT__link_read__289__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__289__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__289__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__290__far;
    __Vtask_tb_link_queue__DOT__link_counter__290__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__290__offset;
    __Vtask_tb_link_queue__DOT__link_counter__290__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__290__total;
    __Vtask_tb_link_queue__DOT__link_counter__290__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__290__value;
    __Vtask_tb_link_queue__DOT__link_counter__290__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__291__address;
    __Vtask_tb_link_queue__DOT__link_read__291__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__291__data;
    __Vtask_tb_link_queue__DOT__link_read__291__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__291__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__291__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__292__far;
    __Vtask_tb_link_queue__DOT__link_counter__292__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__292__offset;
    __Vtask_tb_link_queue__DOT__link_counter__292__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__292__total;
    __Vtask_tb_link_queue__DOT__link_counter__292__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__292__value;
    __Vtask_tb_link_queue__DOT__link_counter__292__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__293__address;
    __Vtask_tb_link_queue__DOT__link_read__293__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__293__data;
    __Vtask_tb_link_queue__DOT__link_read__293__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__293__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__293__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__294__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__294__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__294__total;
    __Vtask_tb_link_queue__DOT__queue_counter__294__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__294__value;
    __Vtask_tb_link_queue__DOT__queue_counter__294__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__295__address;
    __Vtask_tb_link_queue__DOT__core_read__295__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__295__data;
    __Vtask_tb_link_queue__DOT__core_read__295__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__296__write;
    __Vtask_tb_link_queue__DOT__core_access__296__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__296__address;
    __Vtask_tb_link_queue__DOT__core_access__296__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__296__write_data;
    __Vtask_tb_link_queue__DOT__core_access__296__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__296__data;
    __Vtask_tb_link_queue__DOT__core_access__296__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__296__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__296__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__297__condition;
    __Vtask_tb_link_queue__DOT__expect_that__297__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__299__condition;
    __Vtask_tb_link_queue__DOT__expect_that__299__condition = 0;
    // Body
    if ((! VL_VALUEPLUSARGS_INI(32, "fault=%d"s, vlSelfRef.tb_link_queue__DOT__fault))) {
        vlSelfRef.tb_link_queue__DOT__fault = 0U;
    }
    if (VL_VALUEPLUSARGS_INI(32, "offset=%d"s, vlSelfRef.tb_link_queue__DOT__unnamedblk35__DOT__offset)) {
        co_await vlSelfRef.__VdlySched.delay((0x00000000000003e8ULL 
                                              * (QData)((IData)(vlSelfRef.tb_link_queue__DOT__unnamedblk35__DOT__offset))), 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                             1219);
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__99__name = "in_order"s;
                        __Vfunc_tb_link_queue__DOT__selected__99__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__99__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__99__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__99__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__99__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__99__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__99__Vfuncout))))) {
        VL_WRITEF_NX("TEST in_order\n",0);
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
        __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__102__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__102__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__102__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__102__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__102__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__102____Vlvbound_h78e61144__0;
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
        __Vtask_tb_link_queue__DOT__drain__103__limit_us = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__drain__103__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__103__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__103__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__103__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel0;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__103__unnamedblk27__DOT__t);
            }
            __Vlabel0: ;
        }
        __Vtask_tb_link_queue__DOT__drain__103__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__103__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__103__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__103__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__103__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__103__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__103__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__103__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__103__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__104__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__104__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__103__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__103__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__103__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__103__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__103__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__105__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__105__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__106__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__106__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__106__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__106__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__106__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__106__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__107__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__107__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__108__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__108__address 
                = __Vtask_tb_link_queue__DOT__core_read__107__address;
            __Vtask_tb_link_queue__DOT__core_access__108__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__108__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__108__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__108__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__108__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__108__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__108__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__108__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__108__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__108__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__108__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__108__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__108__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__108__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__108__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__108__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__108__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__108__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__108__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__108__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__108__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__108__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__108__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__108__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__108__unnamedblk13__DOT__cycle);
                }
                __Vlabel1: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__107__data 
                = __Vtask_tb_link_queue__DOT__core_access__108__data;
            __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__107__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__109__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__109__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__103__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__110__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__110__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__110__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__110__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__110__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__110__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__110__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__110__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__111__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__111__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__111__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__111__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__111__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__112__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__111__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__111__offset)));
            __Vtask_tb_link_queue__DOT__link_read__112__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__112__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__112__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__112__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__112__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__112__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__112__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__112__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__112__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__112__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__112__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__112__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__112__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__112__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__112__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__112__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__112__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__112__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__112__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__112__unnamedblk15__DOT__cycle);
                }
                __Vlabel2: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__111__value 
                = __Vtask_tb_link_queue__DOT__link_read__112__data;
            __Vtask_tb_link_queue__DOT__link_counter__111__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__111__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__111__value)));
            __Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__111__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__111__total;
        __Vtask_tb_link_queue__DOT__link_counter__113__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__113__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__113__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__113__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__113__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__114__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__113__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__113__offset)));
            __Vtask_tb_link_queue__DOT__link_read__114__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__114__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__114__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__114__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__114__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__114__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__114__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__114__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__114__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__114__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__114__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__114__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__114__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__114__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__114__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__114__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__114__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__114__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__114__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__114__unnamedblk15__DOT__cycle);
                }
                __Vlabel3: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__113__value 
                = __Vtask_tb_link_queue__DOT__link_read__114__data;
            __Vtask_tb_link_queue__DOT__link_counter__113__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__113__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__113__value)));
            __Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__113__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__113__total;
        __Vtask_tb_link_queue__DOT__link_counter__115__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__115__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__115__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__115__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__115__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__116__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__115__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__115__offset)));
            __Vtask_tb_link_queue__DOT__link_read__116__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__116__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__116__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__116__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__116__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__116__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__116__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__116__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__116__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__116__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__116__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__116__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__116__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__116__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__116__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__116__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__116__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__116__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__116__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__116__unnamedblk15__DOT__cycle);
                }
                __Vlabel4: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__115__value 
                = __Vtask_tb_link_queue__DOT__link_read__116__data;
            __Vtask_tb_link_queue__DOT__link_counter__115__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__115__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__115__value)));
            __Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__115__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__115__total;
        __Vtask_tb_link_queue__DOT__link_counter__117__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__117__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__117__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__117__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__117__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__118__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__117__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__117__offset)));
            __Vtask_tb_link_queue__DOT__link_read__118__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__118__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__118__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__118__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__118__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__118__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__118__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__118__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__118__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__118__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__118__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__118__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__118__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__118__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__118__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__118__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__118__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__118__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__118__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__118__unnamedblk15__DOT__cycle);
                }
                __Vlabel5: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__117__value 
                = __Vtask_tb_link_queue__DOT__link_read__118__data;
            __Vtask_tb_link_queue__DOT__link_counter__117__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__117__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__117__value)));
            __Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__117__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__117__total;
        __Vtask_tb_link_queue__DOT__link_counter__119__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__119__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__119__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__119__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__119__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__120__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__119__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__119__offset)));
            __Vtask_tb_link_queue__DOT__link_read__120__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__120__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__120__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__120__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__120__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__120__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__120__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__120__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__120__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__120__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__120__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__120__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__120__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__120__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__120__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__120__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__120__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__120__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__120__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__120__unnamedblk15__DOT__cycle);
                }
                __Vlabel6: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__119__value 
                = __Vtask_tb_link_queue__DOT__link_read__120__data;
            __Vtask_tb_link_queue__DOT__link_counter__119__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__119__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__119__value)));
            __Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__119__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__119__total;
        __Vtask_tb_link_queue__DOT__link_counter__121__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__121__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__121__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__121__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__121__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__122__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__121__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__121__offset)));
            __Vtask_tb_link_queue__DOT__link_read__122__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__122__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__122__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__122__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__122__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__122__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__122__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__122__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__122__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__122__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__122__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__122__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__122__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__122__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__122__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__122__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__122__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__122__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__122__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__122__unnamedblk15__DOT__cycle);
                }
                __Vlabel7: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__121__value 
                = __Vtask_tb_link_queue__DOT__link_read__122__data;
            __Vtask_tb_link_queue__DOT__link_counter__121__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__121__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__121__value)));
            __Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__121__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__121__total;
        __Vtask_tb_link_queue__DOT__queue_counter__123__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__123__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__123__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__123__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__124__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__123__offset)));
            __Vtask_tb_link_queue__DOT__core_read__124__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__125__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__125__address 
                = __Vtask_tb_link_queue__DOT__core_read__124__address;
            __Vtask_tb_link_queue__DOT__core_access__125__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__125__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__125__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__125__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__125__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__125__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__125__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__125__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__125__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__125__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__125__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__125__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__125__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__125__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__125__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__125__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__125__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__125__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__125__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__125__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__125__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__125__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__125__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__125__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__125__unnamedblk13__DOT__cycle);
                }
                __Vlabel8: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__124__data 
                = __Vtask_tb_link_queue__DOT__core_access__125__data;
            __Vtask_tb_link_queue__DOT__queue_counter__123__value 
                = __Vtask_tb_link_queue__DOT__core_read__124__data;
            __Vtask_tb_link_queue__DOT__queue_counter__123__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__123__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__123__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__123__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__126__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__126__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__126__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__126__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__126__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__127__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__126__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__126__offset)));
            __Vtask_tb_link_queue__DOT__link_read__127__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__127__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__127__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__127__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__127__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__127__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__127__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__127__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__127__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__127__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__127__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__127__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__127__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__127__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__127__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__127__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__127__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__127__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__127__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__127__unnamedblk15__DOT__cycle);
                }
                __Vlabel9: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__126__value 
                = __Vtask_tb_link_queue__DOT__link_read__127__data;
            __Vtask_tb_link_queue__DOT__link_counter__126__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__126__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__126__value)));
            __Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__126__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__126__total;
        __Vtask_tb_link_queue__DOT__link_counter__128__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__128__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__128__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__128__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__128__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__129__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__128__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__128__offset)));
            __Vtask_tb_link_queue__DOT__link_read__129__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__129__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__129__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__129__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__129__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__129__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__129__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__129__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__129__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__129__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__129__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__129__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__129__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__129__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__129__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__129__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__129__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__129__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__129__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__129__unnamedblk15__DOT__cycle);
                }
                __Vlabel10: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__128__value 
                = __Vtask_tb_link_queue__DOT__link_read__129__data;
            __Vtask_tb_link_queue__DOT__link_counter__128__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__128__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__128__value)));
            __Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__128__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__128__total;
        __Vtask_tb_link_queue__DOT__link_counter__130__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__130__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__130__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__130__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__130__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__131__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__130__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__130__offset)));
            __Vtask_tb_link_queue__DOT__link_read__131__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__131__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__131__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__131__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__131__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__131__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__131__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__131__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__131__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__131__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__131__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__131__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__131__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__131__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__131__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__131__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__131__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__131__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__131__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__131__unnamedblk15__DOT__cycle);
                }
                __Vlabel11: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__130__value 
                = __Vtask_tb_link_queue__DOT__link_read__131__data;
            __Vtask_tb_link_queue__DOT__link_counter__130__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__130__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__130__value)));
            __Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__130__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__130__total;
        __Vtask_tb_link_queue__DOT__link_counter__132__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__132__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__132__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__132__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__132__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__133__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__132__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__132__offset)));
            __Vtask_tb_link_queue__DOT__link_read__133__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__133__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__133__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__133__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__133__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__133__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__133__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__133__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__133__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__133__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__133__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__133__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__133__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__133__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__133__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__133__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__133__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__133__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__133__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__133__unnamedblk15__DOT__cycle);
                }
                __Vlabel12: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__132__value 
                = __Vtask_tb_link_queue__DOT__link_read__133__data;
            __Vtask_tb_link_queue__DOT__link_counter__132__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__132__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__132__value)));
            __Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__132__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__132__total;
        __Vtask_tb_link_queue__DOT__link_counter__134__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__134__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__134__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__134__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__134__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__135__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__134__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__134__offset)));
            __Vtask_tb_link_queue__DOT__link_read__135__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__135__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__135__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__135__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__135__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__135__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__135__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__135__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__135__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__135__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__135__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__135__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__135__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__135__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__135__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__135__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__135__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__135__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__135__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__135__unnamedblk15__DOT__cycle);
                }
                __Vlabel13: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__134__value 
                = __Vtask_tb_link_queue__DOT__link_read__135__data;
            __Vtask_tb_link_queue__DOT__link_counter__134__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__134__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__134__value)));
            __Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__134__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__134__total;
        __Vtask_tb_link_queue__DOT__link_counter__136__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__136__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__136__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__136__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__136__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__137__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__136__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__136__offset)));
            __Vtask_tb_link_queue__DOT__link_read__137__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__137__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__137__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__137__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__137__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__137__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__137__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__137__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__137__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__137__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__137__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__137__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__137__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__137__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__137__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__137__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__137__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__137__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__137__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__137__unnamedblk15__DOT__cycle);
                }
                __Vlabel14: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__136__value 
                = __Vtask_tb_link_queue__DOT__link_read__137__data;
            __Vtask_tb_link_queue__DOT__link_counter__136__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__136__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__136__value)));
            __Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__136__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__136__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__138__message = "duplicates on clean links"s;
        __Vtask_tb_link_queue__DOT__expect_that__138__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__138__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__139__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__138__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__139__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__140__message = "drops or replays on clean links"s;
        __Vtask_tb_link_queue__DOT__expect_that__140__condition 
            = (((0ULL == vlSelfRef.tb_link_queue__DOT__crc_errors) 
                & (0ULL == vlSelfRef.tb_link_queue__DOT__replays)) 
               & (0ULL == vlSelfRef.tb_link_queue__DOT__sequence_drops));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__140__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__141__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__140__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__141__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__142__message 
            = VL_SFORMATF_N_NX("far ends accepted %0d frames, not %0d",0,
                               64,vlSelfRef.tb_link_queue__DOT__frames_received,
                               32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
        __Vtask_tb_link_queue__DOT__expect_that__142__condition 
            = (vlSelfRef.tb_link_queue__DOT__frames_received 
               == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__142__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__143__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__142__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__143__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__144__message 
            = VL_SFORMATF_N_NX("near ends sent %0d frames, not %0d",0,
                               64,vlSelfRef.tb_link_queue__DOT__frames_sent,
                               32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
        __Vtask_tb_link_queue__DOT__expect_that__144__condition 
            = (vlSelfRef.tb_link_queue__DOT__frames_sent 
               == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__144__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__145__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__144__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__145__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__146__message 
            = VL_SFORMATF_N_NX("%0d and %0d acks beyond the cells sent on clean links",0,
                               32,vlSelfRef.tb_link_queue__DOT__acks_ignored,
                               32,vlSelfRef.tb_link_queue__DOT__far_acks_ignored) ;
        __Vtask_tb_link_queue__DOT__expect_that__146__condition 
            = ((0U == vlSelfRef.tb_link_queue__DOT__acks_ignored) 
               & (0U == vlSelfRef.tb_link_queue__DOT__far_acks_ignored));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__146__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__147__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__146__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__147__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_before = 0ULL;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_after = 0ULL;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_before = 0ULL;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_after = 0ULL;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__value = 0;
        __Vtask_tb_link_queue__DOT__snapshot_all__148__clear = 1U;
        __Vtask_tb_link_queue__DOT__snapshot_all__148__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__148__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__148__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__148__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__148__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__148__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__148__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__149__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__149__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__149__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__149__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__149__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__150__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__149__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__149__offset)));
            __Vtask_tb_link_queue__DOT__link_read__150__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__150__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__150__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__150__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__150__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__150__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__150__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__150__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__150__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__150__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__150__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__150__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__150__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__150__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__150__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__150__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__150__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__150__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__150__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__150__unnamedblk15__DOT__cycle);
                }
                __Vlabel15: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__149__value 
                = __Vtask_tb_link_queue__DOT__link_read__150__data;
            __Vtask_tb_link_queue__DOT__link_counter__149__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__149__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__149__value)));
            __Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__149__unnamedblk17__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_before 
            = __Vtask_tb_link_queue__DOT__link_counter__149__total;
        __Vtask_tb_link_queue__DOT__core_read__151__address = 0x0116U;
        __Vtask_tb_link_queue__DOT__core_read__151__data = 0;
        __Vtask_tb_link_queue__DOT__core_access__152__write_data = 0U;
        __Vtask_tb_link_queue__DOT__core_access__152__address 
            = __Vtask_tb_link_queue__DOT__core_read__151__address;
        __Vtask_tb_link_queue__DOT__core_access__152__write = 0U;
        __Vtask_tb_link_queue__DOT__core_access__152__data = 0;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             932);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
        vlSelfRef.tb_link_queue__DOT__core_reg_write 
            = __Vtask_tb_link_queue__DOT__core_access__152__write;
        vlSelfRef.tb_link_queue__DOT__core_reg_address 
            = __Vtask_tb_link_queue__DOT__core_access__152__address;
        vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
            = __Vtask_tb_link_queue__DOT__core_access__152__write_data;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             937);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
        __Vtask_tb_link_queue__DOT__core_access__152__data = 0xdeadbeefU;
        __Vtask_tb_link_queue__DOT__core_access__152__unnamedblk13__DOT__cycle = 0U;
        __Vtask_tb_link_queue__DOT__core_access__152__unnamedblk13__DOT__cycle = 0U;
        {
            while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__152__unnamedblk13__DOT__cycle)) {
                if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                        | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                           | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                              | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                 | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                    | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                    __Vtask_tb_link_queue__DOT__core_access__152__data = 0U;
                    __Vtask_tb_link_queue__DOT__core_access__152__data 
                        = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                    __Vtask_tb_link_queue__DOT__core_access__152__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__152__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                    __Vtask_tb_link_queue__DOT__core_access__152__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__152__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                    __Vtask_tb_link_queue__DOT__core_access__152__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__152__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                    __Vtask_tb_link_queue__DOT__core_access__152__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__152__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                    __Vtask_tb_link_queue__DOT__core_access__152__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__152__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                    __Vtask_tb_link_queue__DOT__core_access__152__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__152__data 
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
                __Vtask_tb_link_queue__DOT__core_access__152__unnamedblk13__DOT__cycle 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__152__unnamedblk13__DOT__cycle);
            }
            __Vlabel16: ;
        }
        __Vtask_tb_link_queue__DOT__core_read__151__data 
            = __Vtask_tb_link_queue__DOT__core_access__152__data;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__value 
            = __Vtask_tb_link_queue__DOT__core_read__151__data;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_before 
            = (QData)((IData)(__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__value));
        __Vtask_tb_link_queue__DOT__snapshot_all__153__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__153__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__153__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__153__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__153__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__153__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__153__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__153__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__154__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__154__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__154__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__154__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__154__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__155__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__154__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__154__offset)));
            __Vtask_tb_link_queue__DOT__link_read__155__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__155__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__155__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__155__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__155__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__155__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__155__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__155__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__155__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__155__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__155__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__155__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__155__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__155__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__155__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__155__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__155__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__155__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__155__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__155__unnamedblk15__DOT__cycle);
                }
                __Vlabel17: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__154__value 
                = __Vtask_tb_link_queue__DOT__link_read__155__data;
            __Vtask_tb_link_queue__DOT__link_counter__154__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__154__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__154__value)));
            __Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__154__unnamedblk17__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_after 
            = __Vtask_tb_link_queue__DOT__link_counter__154__total;
        __Vtask_tb_link_queue__DOT__core_read__156__address = 0x0116U;
        __Vtask_tb_link_queue__DOT__core_read__156__data = 0;
        __Vtask_tb_link_queue__DOT__core_access__157__write_data = 0U;
        __Vtask_tb_link_queue__DOT__core_access__157__address 
            = __Vtask_tb_link_queue__DOT__core_read__156__address;
        __Vtask_tb_link_queue__DOT__core_access__157__write = 0U;
        __Vtask_tb_link_queue__DOT__core_access__157__data = 0;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             932);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
        vlSelfRef.tb_link_queue__DOT__core_reg_write 
            = __Vtask_tb_link_queue__DOT__core_access__157__write;
        vlSelfRef.tb_link_queue__DOT__core_reg_address 
            = __Vtask_tb_link_queue__DOT__core_access__157__address;
        vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
            = __Vtask_tb_link_queue__DOT__core_access__157__write_data;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             937);
        vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
        __Vtask_tb_link_queue__DOT__core_access__157__data = 0xdeadbeefU;
        __Vtask_tb_link_queue__DOT__core_access__157__unnamedblk13__DOT__cycle = 0U;
        __Vtask_tb_link_queue__DOT__core_access__157__unnamedblk13__DOT__cycle = 0U;
        {
            while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__157__unnamedblk13__DOT__cycle)) {
                if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                        | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                           | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                              | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                 | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                    | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                    __Vtask_tb_link_queue__DOT__core_access__157__data = 0U;
                    __Vtask_tb_link_queue__DOT__core_access__157__data 
                        = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                    __Vtask_tb_link_queue__DOT__core_access__157__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__157__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                    __Vtask_tb_link_queue__DOT__core_access__157__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__157__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                    __Vtask_tb_link_queue__DOT__core_access__157__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__157__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                    __Vtask_tb_link_queue__DOT__core_access__157__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__157__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                    __Vtask_tb_link_queue__DOT__core_access__157__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__157__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                    __Vtask_tb_link_queue__DOT__core_access__157__data 
                        = (__Vtask_tb_link_queue__DOT__core_access__157__data 
                           | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                    goto __Vlabel18;
                }
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     946);
                __Vtask_tb_link_queue__DOT__core_access__157__unnamedblk13__DOT__cycle 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__157__unnamedblk13__DOT__cycle);
            }
            __Vlabel18: ;
        }
        __Vtask_tb_link_queue__DOT__core_read__156__data 
            = __Vtask_tb_link_queue__DOT__core_access__157__data;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__value 
            = __Vtask_tb_link_queue__DOT__core_read__156__data;
        __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_after 
            = (QData)((IData)(__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__value));
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__158__message 
            = VL_SFORMATF_N_NX("FRAMES_SENT reads %0d at a snapshot with clear and %0d after it",0,
                               64,__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_before,
                               64,__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_after) ;
        __Vtask_tb_link_queue__DOT__expect_that__158__condition 
            = ((__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_before 
                == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send)) 
               & (0ULL == __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sent_after));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__158__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__159__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__158__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__159__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__160__message 
            = VL_SFORMATF_N_NX("CELLS_SPRAYED reads %0d at a snapshot with clear and %0d after it",0,
                               64,__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_before,
                               64,__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_after) ;
        __Vtask_tb_link_queue__DOT__expect_that__160__condition 
            = ((__Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_before 
                == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send)) 
               & (0ULL == __Vtask_tb_link_queue__DOT__test_in_order__100__unnamedblk36__DOT__sprayed_after));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__160__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__161__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__160__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__161__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__162__name = "in_order"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__162__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__162__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__163__name = "crc_replay"s;
                        __Vfunc_tb_link_queue__DOT__selected__163__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__163__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__163__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__163__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__163__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__163__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__163__Vfuncout))))) {
        VL_WRITEF_NX("TEST crc_replay\n",0);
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
        vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0x00000190U;
        vlSelfRef.tb_link_queue__DOT__source_gap = 4U;
        __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__166__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__166__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__166__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__166__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__166__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__166____Vlvbound_h78e61144__0;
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
        __Vtask_tb_link_queue__DOT__drain__167__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__167__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__167__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__167__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__167__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel19;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__167__unnamedblk27__DOT__t);
            }
            __Vlabel19: ;
        }
        __Vtask_tb_link_queue__DOT__drain__167__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__167__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__167__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__167__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__167__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__167__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__167__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__167__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__167__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__168__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__168__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__167__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__167__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__167__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__167__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__167__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__169__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__169__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__170__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__170__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__170__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__170__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__170__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__170__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__171__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__171__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__172__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__172__address 
                = __Vtask_tb_link_queue__DOT__core_read__171__address;
            __Vtask_tb_link_queue__DOT__core_access__172__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__172__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__172__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__172__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__172__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__172__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__172__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__172__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__172__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__172__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__172__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__172__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__172__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__172__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__172__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__172__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__172__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__172__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__172__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__172__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__172__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__172__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__172__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel20;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__172__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__172__unnamedblk13__DOT__cycle);
                }
                __Vlabel20: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__171__data 
                = __Vtask_tb_link_queue__DOT__core_access__172__data;
            __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__171__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__173__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__173__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__167__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__174__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__174__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__174__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__174__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__174__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__174__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__174__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__174__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__175__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__175__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__175__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__175__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__175__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__176__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__175__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__175__offset)));
            __Vtask_tb_link_queue__DOT__link_read__176__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__176__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__176__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__176__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__176__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__176__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__176__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__176__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__176__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__176__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__176__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__176__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__176__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__176__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__176__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__176__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__176__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__176__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__176__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__176__unnamedblk15__DOT__cycle);
                }
                __Vlabel21: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__175__value 
                = __Vtask_tb_link_queue__DOT__link_read__176__data;
            __Vtask_tb_link_queue__DOT__link_counter__175__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__175__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__175__value)));
            __Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__175__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__175__total;
        __Vtask_tb_link_queue__DOT__link_counter__177__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__177__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__177__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__177__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__177__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__178__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__177__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__177__offset)));
            __Vtask_tb_link_queue__DOT__link_read__178__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__178__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__178__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__178__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__178__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__178__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__178__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__178__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__178__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__178__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__178__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__178__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__178__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__178__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__178__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__178__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__178__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__178__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__178__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__178__unnamedblk15__DOT__cycle);
                }
                __Vlabel22: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__177__value 
                = __Vtask_tb_link_queue__DOT__link_read__178__data;
            __Vtask_tb_link_queue__DOT__link_counter__177__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__177__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__177__value)));
            __Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__177__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__177__total;
        __Vtask_tb_link_queue__DOT__link_counter__179__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__179__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__179__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__179__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__179__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__180__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__179__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__179__offset)));
            __Vtask_tb_link_queue__DOT__link_read__180__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__180__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__180__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__180__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__180__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__180__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__180__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__180__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__180__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__180__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__180__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__180__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__180__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__180__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__180__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__180__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__180__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__180__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__180__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__180__unnamedblk15__DOT__cycle);
                }
                __Vlabel23: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__179__value 
                = __Vtask_tb_link_queue__DOT__link_read__180__data;
            __Vtask_tb_link_queue__DOT__link_counter__179__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__179__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__179__value)));
            __Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__179__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__179__total;
        __Vtask_tb_link_queue__DOT__link_counter__181__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__181__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__181__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__181__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__181__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__182__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__181__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__181__offset)));
            __Vtask_tb_link_queue__DOT__link_read__182__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__182__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__182__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__182__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__182__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__182__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__182__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__182__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__182__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__182__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__182__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__182__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__182__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__182__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__182__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__182__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__182__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__182__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__182__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__182__unnamedblk15__DOT__cycle);
                }
                __Vlabel24: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__181__value 
                = __Vtask_tb_link_queue__DOT__link_read__182__data;
            __Vtask_tb_link_queue__DOT__link_counter__181__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__181__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__181__value)));
            __Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__181__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__181__total;
        __Vtask_tb_link_queue__DOT__link_counter__183__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__183__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__183__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__183__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__183__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__184__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__183__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__183__offset)));
            __Vtask_tb_link_queue__DOT__link_read__184__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__184__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__184__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__184__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__184__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__184__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__184__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__184__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__184__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__184__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__184__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__184__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__184__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__184__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__184__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__184__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__184__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__184__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__184__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__184__unnamedblk15__DOT__cycle);
                }
                __Vlabel25: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__183__value 
                = __Vtask_tb_link_queue__DOT__link_read__184__data;
            __Vtask_tb_link_queue__DOT__link_counter__183__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__183__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__183__value)));
            __Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__183__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__183__total;
        __Vtask_tb_link_queue__DOT__link_counter__185__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__185__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__185__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__185__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__185__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__186__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__185__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__185__offset)));
            __Vtask_tb_link_queue__DOT__link_read__186__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__186__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__186__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__186__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__186__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__186__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__186__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__186__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__186__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__186__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__186__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__186__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__186__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__186__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__186__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__186__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__186__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__186__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__186__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__186__unnamedblk15__DOT__cycle);
                }
                __Vlabel26: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__185__value 
                = __Vtask_tb_link_queue__DOT__link_read__186__data;
            __Vtask_tb_link_queue__DOT__link_counter__185__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__185__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__185__value)));
            __Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__185__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__185__total;
        __Vtask_tb_link_queue__DOT__queue_counter__187__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__187__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__187__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__187__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__188__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__187__offset)));
            __Vtask_tb_link_queue__DOT__core_read__188__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__189__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__189__address 
                = __Vtask_tb_link_queue__DOT__core_read__188__address;
            __Vtask_tb_link_queue__DOT__core_access__189__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__189__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__189__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__189__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__189__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__189__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__189__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__189__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__189__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__189__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__189__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__189__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__189__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__189__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__189__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__189__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__189__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__189__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__189__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__189__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__189__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__189__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__189__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel27;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__189__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__189__unnamedblk13__DOT__cycle);
                }
                __Vlabel27: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__188__data 
                = __Vtask_tb_link_queue__DOT__core_access__189__data;
            __Vtask_tb_link_queue__DOT__queue_counter__187__value 
                = __Vtask_tb_link_queue__DOT__core_read__188__data;
            __Vtask_tb_link_queue__DOT__queue_counter__187__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__187__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__187__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__187__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__190__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__190__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__190__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__190__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__190__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__191__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__190__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__190__offset)));
            __Vtask_tb_link_queue__DOT__link_read__191__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__191__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__191__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__191__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__191__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__191__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__191__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__191__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__191__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__191__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__191__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__191__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__191__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__191__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__191__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__191__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__191__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__191__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__191__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__191__unnamedblk15__DOT__cycle);
                }
                __Vlabel28: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__190__value 
                = __Vtask_tb_link_queue__DOT__link_read__191__data;
            __Vtask_tb_link_queue__DOT__link_counter__190__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__190__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__190__value)));
            __Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__190__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__190__total;
        __Vtask_tb_link_queue__DOT__link_counter__192__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__192__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__192__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__192__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__192__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__193__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__192__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__192__offset)));
            __Vtask_tb_link_queue__DOT__link_read__193__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__193__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__193__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__193__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__193__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__193__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__193__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__193__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__193__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__193__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__193__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__193__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__193__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__193__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__193__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__193__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__193__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__193__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__193__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__193__unnamedblk15__DOT__cycle);
                }
                __Vlabel29: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__192__value 
                = __Vtask_tb_link_queue__DOT__link_read__193__data;
            __Vtask_tb_link_queue__DOT__link_counter__192__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__192__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__192__value)));
            __Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__192__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__192__total;
        __Vtask_tb_link_queue__DOT__link_counter__194__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__194__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__194__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__194__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__194__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__195__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__194__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__194__offset)));
            __Vtask_tb_link_queue__DOT__link_read__195__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__195__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__195__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__195__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__195__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__195__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__195__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__195__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__195__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__195__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__195__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__195__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__195__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__195__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__195__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__195__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__195__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__195__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__195__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__195__unnamedblk15__DOT__cycle);
                }
                __Vlabel30: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__194__value 
                = __Vtask_tb_link_queue__DOT__link_read__195__data;
            __Vtask_tb_link_queue__DOT__link_counter__194__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__194__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__194__value)));
            __Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__194__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__194__total;
        __Vtask_tb_link_queue__DOT__link_counter__196__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__196__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__196__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__196__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__196__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__197__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__196__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__196__offset)));
            __Vtask_tb_link_queue__DOT__link_read__197__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__197__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__197__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__197__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__197__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__197__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__197__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__197__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__197__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__197__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__197__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__197__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__197__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__197__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__197__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__197__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__197__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__197__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__197__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__197__unnamedblk15__DOT__cycle);
                }
                __Vlabel31: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__196__value 
                = __Vtask_tb_link_queue__DOT__link_read__197__data;
            __Vtask_tb_link_queue__DOT__link_counter__196__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__196__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__196__value)));
            __Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__196__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__196__total;
        __Vtask_tb_link_queue__DOT__link_counter__198__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__198__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__198__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__198__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__198__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__199__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__198__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__198__offset)));
            __Vtask_tb_link_queue__DOT__link_read__199__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__199__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__199__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__199__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__199__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__199__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__199__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__199__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__199__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__199__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__199__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__199__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__199__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__199__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__199__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__199__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__199__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__199__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__199__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__199__unnamedblk15__DOT__cycle);
                }
                __Vlabel32: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__198__value 
                = __Vtask_tb_link_queue__DOT__link_read__199__data;
            __Vtask_tb_link_queue__DOT__link_counter__198__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__198__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__198__value)));
            __Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__198__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__198__total;
        __Vtask_tb_link_queue__DOT__link_counter__200__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__200__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__200__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__200__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__200__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__201__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__200__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__200__offset)));
            __Vtask_tb_link_queue__DOT__link_read__201__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__201__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__201__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__201__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__201__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__201__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__201__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__201__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__201__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__201__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__201__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__201__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__201__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__201__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__201__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__201__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__201__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__201__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__201__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__201__unnamedblk15__DOT__cycle);
                }
                __Vlabel33: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__200__value 
                = __Vtask_tb_link_queue__DOT__link_read__201__data;
            __Vtask_tb_link_queue__DOT__link_counter__200__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__200__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__200__value)));
            __Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__200__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__200__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__202__message = "no CRC error was counted"s;
        __Vtask_tb_link_queue__DOT__expect_that__202__condition 
            = VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__crc_errors);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__202__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__203__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__202__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__203__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__204__message = "no replay was counted"s;
        __Vtask_tb_link_queue__DOT__expect_that__204__condition 
            = VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__replays);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__204__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__205__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__204__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__205__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__206__message = "duplicates without a link loss"s;
        __Vtask_tb_link_queue__DOT__expect_that__206__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__206__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__207__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__206__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__207__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__208__name = "crc_replay"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__208__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__208__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__209__name = "xoff"s;
                        __Vfunc_tb_link_queue__DOT__selected__209__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__209__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__209__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__209__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__209__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__209__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__209__Vfuncout))))) {
        VL_WRITEF_NX("TEST xoff\n",0);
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
        vlSelfRef.tb_link_queue__DOT__merge_gap = 0x00000064U;
        __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__212__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__212__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__212__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__212__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__212__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__212____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__xoff_seen = 0U;
        vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x000005dcU;
        __Vtask_tb_link_queue__DOT__drain__213__limit_us = 0x00001770U;
        __Vtask_tb_link_queue__DOT__drain__213__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__213__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__213__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__213__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel34;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__213__unnamedblk27__DOT__t);
            }
            __Vlabel34: ;
        }
        __Vtask_tb_link_queue__DOT__drain__213__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__213__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__213__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__213__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__213__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__213__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__213__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__213__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__213__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__214__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__214__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__213__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__213__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__213__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__213__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__213__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__215__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__215__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__216__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__216__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__216__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__216__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__216__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__216__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__217__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__217__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__218__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__218__address 
                = __Vtask_tb_link_queue__DOT__core_read__217__address;
            __Vtask_tb_link_queue__DOT__core_access__218__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__218__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__218__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__218__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__218__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__218__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__218__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__218__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__218__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__218__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__218__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__218__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__218__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__218__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__218__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__218__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__218__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__218__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__218__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__218__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__218__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__218__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__218__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__218__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__218__unnamedblk13__DOT__cycle);
                }
                __Vlabel35: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__217__data 
                = __Vtask_tb_link_queue__DOT__core_access__218__data;
            __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__217__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__219__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__219__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__213__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__220__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__220__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__220__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__220__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__220__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__220__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__220__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__220__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__221__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__221__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__221__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__221__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__221__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__222__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__221__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__221__offset)));
            __Vtask_tb_link_queue__DOT__link_read__222__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__222__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__222__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__222__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__222__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__222__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__222__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__222__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__222__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__222__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__222__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__222__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__222__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__222__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__222__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__222__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__222__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__222__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__222__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__222__unnamedblk15__DOT__cycle);
                }
                __Vlabel36: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__221__value 
                = __Vtask_tb_link_queue__DOT__link_read__222__data;
            __Vtask_tb_link_queue__DOT__link_counter__221__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__221__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__221__value)));
            __Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__221__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__221__total;
        __Vtask_tb_link_queue__DOT__link_counter__223__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__223__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__223__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__223__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__223__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__224__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__223__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__223__offset)));
            __Vtask_tb_link_queue__DOT__link_read__224__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__224__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__224__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__224__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__224__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__224__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__224__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__224__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__224__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__224__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__224__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__224__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__224__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__224__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__224__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__224__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__224__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__224__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__224__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__224__unnamedblk15__DOT__cycle);
                }
                __Vlabel37: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__223__value 
                = __Vtask_tb_link_queue__DOT__link_read__224__data;
            __Vtask_tb_link_queue__DOT__link_counter__223__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__223__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__223__value)));
            __Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__223__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__223__total;
        __Vtask_tb_link_queue__DOT__link_counter__225__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__225__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__225__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__225__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__225__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__226__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__225__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__225__offset)));
            __Vtask_tb_link_queue__DOT__link_read__226__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__226__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__226__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__226__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__226__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__226__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__226__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__226__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__226__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__226__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__226__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__226__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__226__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__226__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__226__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__226__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__226__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__226__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__226__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__226__unnamedblk15__DOT__cycle);
                }
                __Vlabel38: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__225__value 
                = __Vtask_tb_link_queue__DOT__link_read__226__data;
            __Vtask_tb_link_queue__DOT__link_counter__225__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__225__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__225__value)));
            __Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__225__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__225__total;
        __Vtask_tb_link_queue__DOT__link_counter__227__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__227__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__227__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__227__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__227__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__228__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__227__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__227__offset)));
            __Vtask_tb_link_queue__DOT__link_read__228__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__228__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__228__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__228__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__228__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__228__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__228__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__228__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__228__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__228__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__228__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__228__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__228__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__228__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__228__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__228__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__228__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__228__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__228__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__228__unnamedblk15__DOT__cycle);
                }
                __Vlabel39: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__227__value 
                = __Vtask_tb_link_queue__DOT__link_read__228__data;
            __Vtask_tb_link_queue__DOT__link_counter__227__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__227__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__227__value)));
            __Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__227__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__227__total;
        __Vtask_tb_link_queue__DOT__link_counter__229__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__229__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__229__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__229__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__229__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__230__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__229__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__229__offset)));
            __Vtask_tb_link_queue__DOT__link_read__230__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__230__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__230__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__230__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__230__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__230__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__230__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__230__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__230__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__230__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__230__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__230__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__230__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__230__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__230__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__230__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__230__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__230__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__230__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__230__unnamedblk15__DOT__cycle);
                }
                __Vlabel40: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__229__value 
                = __Vtask_tb_link_queue__DOT__link_read__230__data;
            __Vtask_tb_link_queue__DOT__link_counter__229__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__229__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__229__value)));
            __Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__229__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__229__total;
        __Vtask_tb_link_queue__DOT__link_counter__231__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__231__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__231__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__231__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__231__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__232__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__231__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__231__offset)));
            __Vtask_tb_link_queue__DOT__link_read__232__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__232__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__232__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__232__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__232__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__232__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__232__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__232__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__232__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__232__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__232__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__232__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__232__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__232__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__232__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__232__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__232__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__232__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__232__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__232__unnamedblk15__DOT__cycle);
                }
                __Vlabel41: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__231__value 
                = __Vtask_tb_link_queue__DOT__link_read__232__data;
            __Vtask_tb_link_queue__DOT__link_counter__231__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__231__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__231__value)));
            __Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__231__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__231__total;
        __Vtask_tb_link_queue__DOT__queue_counter__233__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__233__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__233__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__233__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__234__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__233__offset)));
            __Vtask_tb_link_queue__DOT__core_read__234__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__235__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__235__address 
                = __Vtask_tb_link_queue__DOT__core_read__234__address;
            __Vtask_tb_link_queue__DOT__core_access__235__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__235__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__235__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__235__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__235__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__235__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__235__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__235__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__235__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__235__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__235__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__235__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__235__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__235__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__235__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__235__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__235__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__235__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__235__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__235__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__235__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__235__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__235__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__235__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__235__unnamedblk13__DOT__cycle);
                }
                __Vlabel42: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__234__data 
                = __Vtask_tb_link_queue__DOT__core_access__235__data;
            __Vtask_tb_link_queue__DOT__queue_counter__233__value 
                = __Vtask_tb_link_queue__DOT__core_read__234__data;
            __Vtask_tb_link_queue__DOT__queue_counter__233__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__233__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__233__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__233__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__236__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__236__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__236__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__236__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__236__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__237__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__236__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__236__offset)));
            __Vtask_tb_link_queue__DOT__link_read__237__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__237__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__237__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__237__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__237__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__237__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__237__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__237__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__237__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__237__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__237__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__237__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__237__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__237__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__237__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__237__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__237__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__237__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__237__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__237__unnamedblk15__DOT__cycle);
                }
                __Vlabel43: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__236__value 
                = __Vtask_tb_link_queue__DOT__link_read__237__data;
            __Vtask_tb_link_queue__DOT__link_counter__236__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__236__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__236__value)));
            __Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__236__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__236__total;
        __Vtask_tb_link_queue__DOT__link_counter__238__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__238__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__238__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__238__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__238__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__239__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__238__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__238__offset)));
            __Vtask_tb_link_queue__DOT__link_read__239__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__239__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__239__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__239__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__239__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__239__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__239__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__239__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__239__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__239__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__239__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__239__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__239__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__239__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__239__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__239__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__239__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__239__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__239__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__239__unnamedblk15__DOT__cycle);
                }
                __Vlabel44: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__238__value 
                = __Vtask_tb_link_queue__DOT__link_read__239__data;
            __Vtask_tb_link_queue__DOT__link_counter__238__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__238__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__238__value)));
            __Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__238__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__238__total;
        __Vtask_tb_link_queue__DOT__link_counter__240__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__240__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__240__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__240__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__240__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__241__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__240__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__240__offset)));
            __Vtask_tb_link_queue__DOT__link_read__241__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__241__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__241__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__241__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__241__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__241__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__241__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__241__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__241__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__241__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__241__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__241__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__241__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__241__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__241__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__241__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__241__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__241__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__241__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__241__unnamedblk15__DOT__cycle);
                }
                __Vlabel45: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__240__value 
                = __Vtask_tb_link_queue__DOT__link_read__241__data;
            __Vtask_tb_link_queue__DOT__link_counter__240__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__240__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__240__value)));
            __Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__240__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__240__total;
        __Vtask_tb_link_queue__DOT__link_counter__242__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__242__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__242__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__242__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__242__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__243__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__242__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__242__offset)));
            __Vtask_tb_link_queue__DOT__link_read__243__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__243__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__243__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__243__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__243__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__243__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__243__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__243__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__243__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__243__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__243__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__243__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__243__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__243__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__243__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__243__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__243__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__243__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__243__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__243__unnamedblk15__DOT__cycle);
                }
                __Vlabel46: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__242__value 
                = __Vtask_tb_link_queue__DOT__link_read__243__data;
            __Vtask_tb_link_queue__DOT__link_counter__242__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__242__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__242__value)));
            __Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__242__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__242__total;
        __Vtask_tb_link_queue__DOT__link_counter__244__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__244__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__244__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__244__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__244__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__245__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__244__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__244__offset)));
            __Vtask_tb_link_queue__DOT__link_read__245__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__245__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__245__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__245__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__245__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__245__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__245__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__245__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__245__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__245__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__245__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__245__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__245__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__245__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__245__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__245__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__245__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__245__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__245__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__245__unnamedblk15__DOT__cycle);
                }
                __Vlabel47: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__244__value 
                = __Vtask_tb_link_queue__DOT__link_read__245__data;
            __Vtask_tb_link_queue__DOT__link_counter__244__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__244__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__244__value)));
            __Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__244__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__244__total;
        __Vtask_tb_link_queue__DOT__link_counter__246__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__246__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__246__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__246__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__246__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__247__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__246__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__246__offset)));
            __Vtask_tb_link_queue__DOT__link_read__247__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__247__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__247__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__247__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__247__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__247__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__247__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__247__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__247__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__247__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__247__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__247__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__247__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__247__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__247__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__247__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__247__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__247__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__247__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__247__unnamedblk15__DOT__cycle);
                }
                __Vlabel48: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__246__value 
                = __Vtask_tb_link_queue__DOT__link_read__247__data;
            __Vtask_tb_link_queue__DOT__link_counter__246__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__246__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__246__value)));
            __Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__246__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__246__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__248__message = "XOFF was never sent"s;
        __Vtask_tb_link_queue__DOT__expect_that__248__condition 
            = vlSelfRef.tb_link_queue__DOT__xoff_seen;
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__248__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__249__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__248__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__249__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__250__message 
            = VL_SFORMATF_N_NX("%0d frames found the RX FIFO full",0,
                               64,vlSelfRef.tb_link_queue__DOT__full_drops) ;
        __Vtask_tb_link_queue__DOT__expect_that__250__condition 
            = (0ULL == vlSelfRef.tb_link_queue__DOT__full_drops);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__250__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__251__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__250__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__251__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__252__message = "duplicates without a link loss"s;
        __Vtask_tb_link_queue__DOT__expect_that__252__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__252__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__253__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__252__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__253__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__254__name = "xoff"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__254__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__254__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__255__name = "respray"s;
                        __Vfunc_tb_link_queue__DOT__selected__255__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__255__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__255__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__255__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__255__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__255__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__255__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_respray__256__counted = 0ULL;
        VL_WRITEF_NX("TEST respray\n",0);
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
        __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__258__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__258__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__258__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__258__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__258__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__258____Vlvbound_h78e61144__0;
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
                                                                 98);
        }
        vlSelfRef.tb_link_queue__DOT__line_cut = (2U 
                                                  | (IData)(vlSelfRef.tb_link_queue__DOT__line_cut));
        co_await vlSelfRef.__VdlySched.delay(0x0000000001312d00ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                             100);
        vlSelfRef.tb_link_queue__DOT__line_cut = (5U 
                                                  & (IData)(vlSelfRef.tb_link_queue__DOT__line_cut));
        __Vtask_tb_link_queue__DOT__drain__259__limit_us = 0x00000fa0U;
        __Vtask_tb_link_queue__DOT__drain__259__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__259__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__259__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__259__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel49;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__259__unnamedblk27__DOT__t);
            }
            __Vlabel49: ;
        }
        __Vtask_tb_link_queue__DOT__drain__259__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__259__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__259__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__259__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__259__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__259__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__259__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__259__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__259__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__260__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__260__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__259__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__259__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__259__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__259__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__259__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__261__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__261__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__262__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__262__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__262__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__262__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__262__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__262__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__263__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__263__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__264__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__264__address 
                = __Vtask_tb_link_queue__DOT__core_read__263__address;
            __Vtask_tb_link_queue__DOT__core_access__264__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__264__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__264__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__264__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__264__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__264__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__264__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__264__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__264__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__264__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__264__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__264__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__264__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__264__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__264__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__264__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__264__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__264__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__264__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__264__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__264__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__264__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__264__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__264__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__264__unnamedblk13__DOT__cycle);
                }
                __Vlabel50: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__263__data 
                = __Vtask_tb_link_queue__DOT__core_access__264__data;
            __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__263__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__265__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__265__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__259__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__266__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__266__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__266__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__266__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__266__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__266__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__266__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__266__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__267__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__267__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__267__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__267__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__267__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__268__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__267__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__267__offset)));
            __Vtask_tb_link_queue__DOT__link_read__268__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__268__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__268__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__268__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__268__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__268__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__268__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__268__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__268__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__268__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__268__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__268__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__268__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__268__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__268__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__268__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__268__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__268__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__268__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__268__unnamedblk15__DOT__cycle);
                }
                __Vlabel51: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__267__value 
                = __Vtask_tb_link_queue__DOT__link_read__268__data;
            __Vtask_tb_link_queue__DOT__link_counter__267__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__267__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__267__value)));
            __Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__267__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__267__total;
        __Vtask_tb_link_queue__DOT__link_counter__269__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__269__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__269__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__269__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__269__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__270__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__269__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__269__offset)));
            __Vtask_tb_link_queue__DOT__link_read__270__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__270__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__270__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__270__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__270__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__270__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__270__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__270__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__270__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__270__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__270__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__270__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__270__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__270__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__270__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__270__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__270__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__270__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__270__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__270__unnamedblk15__DOT__cycle);
                }
                __Vlabel52: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__269__value 
                = __Vtask_tb_link_queue__DOT__link_read__270__data;
            __Vtask_tb_link_queue__DOT__link_counter__269__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__269__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__269__value)));
            __Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__269__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__269__total;
        __Vtask_tb_link_queue__DOT__link_counter__271__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__271__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__271__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__271__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__271__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__272__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__271__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__271__offset)));
            __Vtask_tb_link_queue__DOT__link_read__272__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__272__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__272__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__272__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__272__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__272__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__272__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__272__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__272__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__272__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__272__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__272__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__272__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__272__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__272__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__272__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__272__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__272__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__272__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__272__unnamedblk15__DOT__cycle);
                }
                __Vlabel53: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__271__value 
                = __Vtask_tb_link_queue__DOT__link_read__272__data;
            __Vtask_tb_link_queue__DOT__link_counter__271__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__271__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__271__value)));
            __Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__271__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__271__total;
        __Vtask_tb_link_queue__DOT__link_counter__273__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__273__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__273__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__273__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__273__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__274__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__273__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__273__offset)));
            __Vtask_tb_link_queue__DOT__link_read__274__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__274__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__274__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__274__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__274__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__274__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__274__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__274__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__274__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__274__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__274__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__274__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__274__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__274__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__274__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__274__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__274__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__274__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__274__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__274__unnamedblk15__DOT__cycle);
                }
                __Vlabel54: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__273__value 
                = __Vtask_tb_link_queue__DOT__link_read__274__data;
            __Vtask_tb_link_queue__DOT__link_counter__273__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__273__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__273__value)));
            __Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__273__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__273__total;
        __Vtask_tb_link_queue__DOT__link_counter__275__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__275__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__275__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__275__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__275__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__276__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__275__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__275__offset)));
            __Vtask_tb_link_queue__DOT__link_read__276__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__276__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__276__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__276__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__276__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__276__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__276__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__276__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__276__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__276__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__276__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__276__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__276__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__276__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__276__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__276__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__276__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__276__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__276__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__276__unnamedblk15__DOT__cycle);
                }
                __Vlabel55: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__275__value 
                = __Vtask_tb_link_queue__DOT__link_read__276__data;
            __Vtask_tb_link_queue__DOT__link_counter__275__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__275__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__275__value)));
            __Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__275__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__275__total;
        __Vtask_tb_link_queue__DOT__link_counter__277__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__277__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__277__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__277__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__277__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__278__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__277__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__277__offset)));
            __Vtask_tb_link_queue__DOT__link_read__278__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__278__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__278__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__278__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__278__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__278__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__278__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__278__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__278__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__278__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__278__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__278__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__278__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__278__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__278__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__278__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__278__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__278__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__278__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__278__unnamedblk15__DOT__cycle);
                }
                __Vlabel56: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__277__value 
                = __Vtask_tb_link_queue__DOT__link_read__278__data;
            __Vtask_tb_link_queue__DOT__link_counter__277__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__277__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__277__value)));
            __Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__277__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__277__total;
        __Vtask_tb_link_queue__DOT__queue_counter__279__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__279__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__279__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__279__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__280__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__279__offset)));
            __Vtask_tb_link_queue__DOT__core_read__280__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__281__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__281__address 
                = __Vtask_tb_link_queue__DOT__core_read__280__address;
            __Vtask_tb_link_queue__DOT__core_access__281__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__281__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__281__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__281__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__281__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__281__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__281__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__281__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__281__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__281__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__281__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__281__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__281__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__281__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__281__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__281__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__281__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__281__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__281__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__281__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__281__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__281__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__281__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__281__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__281__unnamedblk13__DOT__cycle);
                }
                __Vlabel57: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__280__data 
                = __Vtask_tb_link_queue__DOT__core_access__281__data;
            __Vtask_tb_link_queue__DOT__queue_counter__279__value 
                = __Vtask_tb_link_queue__DOT__core_read__280__data;
            __Vtask_tb_link_queue__DOT__queue_counter__279__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__279__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__279__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__279__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__282__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__282__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__282__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__282__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__282__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__283__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__282__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__282__offset)));
            __Vtask_tb_link_queue__DOT__link_read__283__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__283__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__283__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__283__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__283__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__283__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__283__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__283__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__283__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__283__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__283__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__283__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__283__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__283__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__283__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__283__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__283__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__283__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__283__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__283__unnamedblk15__DOT__cycle);
                }
                __Vlabel58: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__282__value 
                = __Vtask_tb_link_queue__DOT__link_read__283__data;
            __Vtask_tb_link_queue__DOT__link_counter__282__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__282__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__282__value)));
            __Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__282__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__282__total;
        __Vtask_tb_link_queue__DOT__link_counter__284__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__284__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__284__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__284__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__284__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__285__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__284__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__284__offset)));
            __Vtask_tb_link_queue__DOT__link_read__285__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__285__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__285__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__285__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__285__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__285__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__285__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__285__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__285__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__285__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__285__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__285__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__285__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__285__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__285__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__285__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__285__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__285__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__285__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__285__unnamedblk15__DOT__cycle);
                }
                __Vlabel59: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__284__value 
                = __Vtask_tb_link_queue__DOT__link_read__285__data;
            __Vtask_tb_link_queue__DOT__link_counter__284__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__284__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__284__value)));
            __Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__284__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__284__total;
        __Vtask_tb_link_queue__DOT__link_counter__286__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__286__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__286__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__286__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__286__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__287__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__286__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__286__offset)));
            __Vtask_tb_link_queue__DOT__link_read__287__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__287__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__287__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__287__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__287__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__287__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__287__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__287__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__287__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__287__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__287__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__287__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__287__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__287__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__287__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__287__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__287__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__287__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__287__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__287__unnamedblk15__DOT__cycle);
                }
                __Vlabel60: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__286__value 
                = __Vtask_tb_link_queue__DOT__link_read__287__data;
            __Vtask_tb_link_queue__DOT__link_counter__286__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__286__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__286__value)));
            __Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__286__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__286__total;
        __Vtask_tb_link_queue__DOT__link_counter__288__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__288__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__288__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__288__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__288__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__289__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__288__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__288__offset)));
            __Vtask_tb_link_queue__DOT__link_read__289__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__289__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__289__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__289__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__289__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__289__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__289__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__289__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__289__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__289__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__289__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__289__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__289__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__289__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__289__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__289__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__289__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__289__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__289__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__289__unnamedblk15__DOT__cycle);
                }
                __Vlabel61: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__288__value 
                = __Vtask_tb_link_queue__DOT__link_read__289__data;
            __Vtask_tb_link_queue__DOT__link_counter__288__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__288__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__288__value)));
            __Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__288__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__288__total;
        __Vtask_tb_link_queue__DOT__link_counter__290__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__290__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__290__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__290__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__290__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__291__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__290__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__290__offset)));
            __Vtask_tb_link_queue__DOT__link_read__291__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__291__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__291__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__291__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__291__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__291__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__291__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__291__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__291__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__291__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__291__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__291__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__291__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__291__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__291__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__291__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__291__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__291__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__291__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__291__unnamedblk15__DOT__cycle);
                }
                __Vlabel62: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__290__value 
                = __Vtask_tb_link_queue__DOT__link_read__291__data;
            __Vtask_tb_link_queue__DOT__link_counter__290__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__290__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__290__value)));
            __Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__290__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__290__total;
        __Vtask_tb_link_queue__DOT__link_counter__292__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__292__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__292__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__292__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__292__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__293__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__292__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__292__offset)));
            __Vtask_tb_link_queue__DOT__link_read__293__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__293__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__293__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__293__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__293__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__293__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__293__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__293__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__293__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__293__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__293__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__293__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__293__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__293__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__293__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__293__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__293__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__293__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__293__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__293__unnamedblk15__DOT__cycle);
                }
                __Vlabel63: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__292__value 
                = __Vtask_tb_link_queue__DOT__link_read__293__data;
            __Vtask_tb_link_queue__DOT__link_counter__292__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__292__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__292__value)));
            __Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__292__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__292__total;
        __Vtask_tb_link_queue__DOT__queue_counter__294__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__294__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__294__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__294__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__295__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__294__offset)));
            __Vtask_tb_link_queue__DOT__core_read__295__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__296__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__296__address 
                = __Vtask_tb_link_queue__DOT__core_read__295__address;
            __Vtask_tb_link_queue__DOT__core_access__296__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__296__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__296__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__296__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__296__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__296__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__296__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__296__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__296__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__296__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__296__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__296__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__296__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__296__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__296__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__296__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__296__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__296__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__296__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__296__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__296__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__296__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__296__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U]);
                        goto __Vlabel64;
                    }
                    Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                         "@(negedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(negedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         946);
                    __Vtask_tb_link_queue__DOT__core_access__296__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__296__unnamedblk13__DOT__cycle);
                }
                __Vlabel64: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__295__data 
                = __Vtask_tb_link_queue__DOT__core_access__296__data;
            __Vtask_tb_link_queue__DOT__queue_counter__294__value 
                = __Vtask_tb_link_queue__DOT__core_read__295__data;
            __Vtask_tb_link_queue__DOT__queue_counter__294__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__294__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__294__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__294__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__test_respray__256__counted 
            = __Vtask_tb_link_queue__DOT__queue_counter__294__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__297__message = "nothing was re-sprayed"s;
        __Vtask_tb_link_queue__DOT__expect_that__297__condition 
            = VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__respray_seen);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__297__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__298__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__297__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__298__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__299__message 
            = VL_SFORMATF_N_NX("RESPRAYED counts %0d, %0d seen",0,
                               64,__Vtask_tb_link_queue__DOT__test_respray__256__counted,
                               32,vlSelfRef.tb_link_queue__DOT__respray_seen) ;
        __Vtask_tb_link_queue__DOT__expect_that__299__condition 
            = (__Vtask_tb_link_queue__DOT__test_respray__256__counted 
               == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__respray_seen));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__299__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__300__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__299__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__300__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__301__name = "respray"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__301__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__301__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    co_return;
}
