// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

VL_ATTR_COLD void Vtb_link_queue___024root___eval_static__TOP(Vtb_link_queue___024root* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue___024root___timing_ready(Vtb_link_queue___024root* vlSelf);

VL_ATTR_COLD void Vtb_link_queue___024root___eval_static(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_static\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    Vtb_link_queue___024root___eval_static__TOP(vlSelf);
    Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
    Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
    Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
    Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
    Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    vlSelfRef.__VactTriggered[1U] = (2ULL | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__VactTriggered[1U] = (0x0000000000000010ULL 
                                     | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__VactTriggered[1U] = (0x0000000000000020ULL 
                                     | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__VactTriggered[1U] = (0x0000000000000040ULL 
                                     | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__VactTriggered[1U] = (0x0000000000000100ULL 
                                     | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__VactTriggered[1U] = (0x0000000000000200ULL 
                                     | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__VactTriggered[1U] = (0x0000000000000400ULL 
                                     | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__VactTriggered[1U] = (0x0000000000000800ULL 
                                     | vlSelfRef.__VactTriggered[1U]);
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__core_clk__0 = 0U;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link_clk__0 = 0U;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__near_core_reset__0 = 1U;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__far_core_reset__0 = 1U;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__link_reset__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.link_reset;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__link_reset__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.link_reset;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__link_reset__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.link_reset;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__link_reset__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.link_reset;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__link_reset__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.link_reset;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__link_reset__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.link_reset;
    vlSelfRef.__Vtrigprevexpr_h0119000c__1 = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
                                              & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready)));
    vlSelfRef.__Vtrigprevexpr_h72cdb48f__1 = 0U;
    vlSelfRef.__Vtrigprevexpr_hd7262d9b__1 = (0x00a0U 
                                              <= vlSelfRef.tb_link_queue__DOT__merge_level[2U]);
    vlSelfRef.__Vtrigprevexpr_h73051b82__1 = 0U;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__rx_write_commit__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_commit;
    vlSelfRef.__Vtrigprevexpr_h72b77c2f__1 = 0U;
    vlSelfRef.__Vtrigprevexpr_heb5ab54a__1 = 1U;
    vlSelfRef.__Vtrigprevexpr_h6e13cfd8__1 = 0U;
    vlSelfRef.__Vtrigprevexpr_h5fa34b86__1 = (VL_LTES_III(32, 5U, vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U]) 
                                              & VL_LTES_III(32, 5U, vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U]));
    Vtb_link_queue___024root___timing_ready(vlSelf);
    do {
        vlSelfRef.__VactTriggeredAcc[vlSelfRef.__Vi] 
            = vlSelfRef.__VactTriggered[vlSelfRef.__Vi];
        vlSelfRef.__Vi = ((IData)(1U) + vlSelfRef.__Vi);
    } while ((1U >= vlSelfRef.__Vi));
}

VL_ATTR_COLD void Vtb_link_queue___024root___eval_static__TOP(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_static__TOP\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid = 0;
    VlWide<4>/*127:0*/ tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body;
    VL_ZERO_W(128, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body);
    IData/*31:0*/ tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held = 0;
    CData/*0:0*/ tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid = 0;
    VlWide<4>/*127:0*/ tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body;
    VL_ZERO_W(128, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body);
    IData/*31:0*/ tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held = 0;
    CData/*0:0*/ tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid = 0;
    VlWide<4>/*127:0*/ tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body;
    VL_ZERO_W(128, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body);
    IData/*31:0*/ tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held = 0;
    // Body
    vlSelfRef.tb_link_queue__DOT__core_clk = 0U;
    vlSelfRef.tb_link_queue__DOT__link_clk = 0U;
    vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
    vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
    vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
    vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
    vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
    vlSelfRef.tb_link_queue__DOT__fault = 0U;
    vlSelfRef.tb_link_queue__DOT__source_gap = 0U;
    vlSelfRef.tb_link_queue__DOT__merge_gap = 0U;
    vlSelfRef.tb_link_queue__DOT__corrupt_forward = 0U;
    vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0U;
    vlSelfRef.tb_link_queue__DOT__up_skew = 0U;
    vlSelfRef.tb_link_queue__DOT__line_delay = 0x00000078U;
    vlSelfRef.tb_link_queue__DOT__acks_ignored = 0U;
    vlSelfRef.tb_link_queue__DOT__far_acks_ignored = 0U;
    vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0U;
    vlSelfRef.tb_link_queue__DOT__reverse_gap = 0U;
    vlSelfRef.tb_link_queue__DOT__near_merge_gap = 0U;
    vlSelfRef.tb_link_queue__DOT__header_checks = 1U;
    vlSelfRef.tb_link_queue__DOT__ring_polling = 0U;
    vlSelfRef.tb_link_queue__DOT__time_period = 0U;
    vlSelfRef.tb_link_queue__DOT__time_hold = 0x00000028U;
    vlSelfRef.tb_link_queue__DOT__damage_time_forward = 0U;
    vlSelfRef.tb_link_queue__DOT__damage_time_reverse = 0U;
    vlSelfRef.tb_link_queue__DOT__core_cycle = 0ULL;
    vlSelfRef.tb_link_queue__DOT__seg_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__seg_first = 0U;
    vlSelfRef.tb_link_queue__DOT__seg_data = 0ULL;
    vlSelfRef.tb_link_queue__DOT__cells_to_send = 0U;
    vlSelfRef.tb_link_queue__DOT__next_id = 0U;
    vlSelfRef.tb_link_queue__DOT__word_index = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__gap_left = 0U;
    vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__core_reg_write = 0U;
    vlSelfRef.tb_link_queue__DOT__core_reg_address = 0U;
    vlSelfRef.tb_link_queue__DOT__core_reg_write_data = 0U;
    vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
    vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
    vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link_reg_write = 0U;
    vlSelfRef.tb_link_queue__DOT__link_reg_address = 0U;
    vlSelfRef.tb_link_queue__DOT__link_snapshot = 0U;
    vlSelfRef.tb_link_queue__DOT__link_snapshot_clear = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data = 0ULL;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[0U] = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[1U] = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id[1U] = 0U;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid = 0;
    VL_ZERO_W(128, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body);
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_model = 0U;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data = 0ULL;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[0U] = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[1U] = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id[1U] = 0U;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid = 0;
    VL_ZERO_W(128, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body);
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_model = 0U;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data = 0ULL;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait[1U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[0U] = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[1U] = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id[0U] = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id[1U] = 0U;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid = 0;
    VL_ZERO_W(128, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body);
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_history = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_model = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_model = 0U;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held = 0U;
    vlSelfRef.tb_link_queue__DOT__ack_lag_max = 0U;
    vlSelfRef.tb_link_queue__DOT__xoff_lag_max = 0U;
    vlSelfRef.tb_link_queue__DOT__time_between_frames = 0U;
    vlSelfRef.tb_link_queue__DOT__errors = 0U;
    vlSelfRef.tb_link_queue__DOT__may_lose_below = 0U;
    vlSelfRef.tb_link_queue__DOT__corrupted_before = 0U;
    vlSelfRef.tb_link_queue__DOT__duplicates = 0U;
    vlSelfRef.tb_link_queue__DOT__cells_received = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_seen = 0U;
    vlSelfRef.tb_link_queue__DOT__merge_link = 0U;
    vlSelfRef.tb_link_queue__DOT__merge_word = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__merge_wait = 0U;
    vlSelfRef.tb_link_queue__DOT__cells_merged = 0U;
    vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l = 0U;
    vlSelfRef.tb_link_queue__DOT__near_merge_link = 0U;
    vlSelfRef.tb_link_queue__DOT__near_merge_word = 0xffffffffU;
    vlSelfRef.tb_link_queue__DOT__near_merge_wait = 0U;
    vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l = 0U;
    vlSelfRef.tb_link_queue__DOT__ring_checks = 0U;
    vlSelfRef.tb_link_queue__DOT__ring_lag_max = 0ULL;
    vlSelfRef.tb_link_queue__DOT__ring_poller_busy = 0U;
    vlSelfRef.tb_link_queue__DOT__passed = 0U;
    vlSelfRef.tb_link_queue__DOT__failed = 0U;
    vlSelfRef.tb_link_queue__DOT__unnamedblk35__DOT__offset = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now = 0ULL;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase = 0U;
    const uint64_t __VscopeHash = VL_MURMUR64_HASH(vlSelf->vlNamep);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 13020942348696610205ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 13020942348696610205ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13020942348696610205ull);
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now = 0ULL;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase = 0U;
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 692676345704420906ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 692676345704420906ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 692676345704420906ull);
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now = 0ULL;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase = 0U;
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 13273030158305104392ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 13273030158305104392ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13273030158305104392ull);
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma = 0U;
}

VL_ATTR_COLD void Vtb_link_queue___024root___eval_initial__TOP(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP\n"); );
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
}

VL_ATTR_COLD void Vtb_link_queue___024root___eval_final(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_final\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
}

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_link_queue___024root___dump_triggers__stl(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag);
#endif  // VL_DEBUG
VL_ATTR_COLD bool Vtb_link_queue___024root___eval_phase__stl(Vtb_link_queue___024root* vlSelf);

VL_ATTR_COLD void Vtb_link_queue___024root___eval_settle(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_settle\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*31:0*/ __VstlIterCount;
    // Body
    __VstlIterCount = 0U;
    vlSelfRef.__VstlFirstIteration = 1U;
    do {
        if (VL_UNLIKELY(((0x00000064U < __VstlIterCount)))) {
#ifdef VL_DEBUG
            Vtb_link_queue___024root___dump_triggers__stl(vlSelfRef.__VstlTriggered, "stl"s);
#endif
            VL_FATAL_MT("/work/main/tb/unit/link_queue/tb_link_queue.sv", 3, "", "DIDNOTCONVERGE: Settle region did not converge after '--converge-limit' of 100 tries");
        }
        __VstlIterCount = ((IData)(1U) + __VstlIterCount);
        vlSelfRef.__VstlPhaseResult = Vtb_link_queue___024root___eval_phase__stl(vlSelf);
        vlSelfRef.__VstlFirstIteration = 0U;
    } while (vlSelfRef.__VstlPhaseResult);
}

VL_ATTR_COLD void Vtb_link_queue___024root___eval_triggers_vec__stl(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_triggers_vec__stl\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__VstlTriggered[0U] = ((0xfffffffffffffffeULL 
                                      & vlSelfRef.__VstlTriggered[0U]) 
                                     | (IData)((IData)(vlSelfRef.__VstlFirstIteration)));
}

VL_ATTR_COLD bool Vtb_link_queue___024root___trigger_anySet__stl(const VlUnpacked<QData/*63:0*/, 1> &in);

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_link_queue___024root___dump_triggers__stl(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___dump_triggers__stl\n"); );
    // Body
    if ((1U & (~ (IData)(Vtb_link_queue___024root___trigger_anySet__stl(triggers))))) {
        VL_DBG_MSGS("         No '" + tag + "' region triggers active\n");
    }
    if ((1U & (IData)(triggers[0U]))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 0 is active: Internal 'stl' trigger - first iteration\n");
    }
}
#endif  // VL_DEBUG

VL_ATTR_COLD bool Vtb_link_queue___024root___trigger_anySet__stl(const VlUnpacked<QData/*63:0*/, 1> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___trigger_anySet__stl\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        if (in[n]) {
            return (1U);
        }
        n = ((IData)(1U) + n);
    } while ((1U > n));
    return (0U);
}

VL_ATTR_COLD void Vtb_link_queue___024root___stl_sequent__TOP__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___stl_sequent__TOP__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*3:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__Vfuncout;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__request;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__request = 0;
    CData/*3:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last = 0;
    SData/*9:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after = 0;
    // Body
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
           & (0x0104U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
           & (0x0115U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_sprayed 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
           & (0x0116U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.tb_link_queue__DOT__respray_first = (
                                                   ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.respray_first) 
                                                    << 2U) 
                                                   | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.respray_first) 
                                                       << 1U) 
                                                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.respray_first)));
    vlSelfRef.tb_link_queue__DOT__respray_data[0U] 
        = (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__ring_read_data);
    vlSelfRef.tb_link_queue__DOT__respray_data[1U] 
        = (IData)((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__ring_read_data 
                   >> 0x00000020U));
    vlSelfRef.tb_link_queue__DOT__respray_data[2U] 
        = (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__ring_read_data);
    vlSelfRef.tb_link_queue__DOT__respray_data[3U] 
        = (IData)((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__ring_read_data 
                   >> 0x00000020U));
    vlSelfRef.tb_link_queue__DOT__respray_data[4U] 
        = (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__ring_read_data);
    vlSelfRef.tb_link_queue__DOT__respray_data[5U] 
        = (IData)((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__ring_read_data 
                   >> 0x00000020U));
    vlSelfRef.tb_link_queue__DOT__respray_data[6U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[7U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[8U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[9U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[10U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[11U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[12U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[13U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[14U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[15U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[16U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[17U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[18U] = 0U;
    vlSelfRef.tb_link_queue__DOT__respray_data[19U] = 0U;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path 
        = ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))
            ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__source_path)
            : (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray));
    vlSelfRef.tb_link_queue__DOT__respray_valid = (
                                                   ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.respray_valid) 
                                                    << 2U) 
                                                   | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.respray_valid) 
                                                       << 1U) 
                                                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.respray_valid)));
    vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__0__KET____DOT__channel__line_good 
        = (1U & (~ ((IData)(vlSelfRef.tb_link_queue__DOT__near_link_reset) 
                    | ((IData)(vlSelfRef.tb_link_queue__DOT__far_link_reset) 
                       | (IData)(vlSelfRef.tb_link_queue__DOT__line_cut)))));
    vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__1__KET____DOT__channel__line_good 
        = (1U & (~ (((IData)(vlSelfRef.tb_link_queue__DOT__near_link_reset) 
                     | ((IData)(vlSelfRef.tb_link_queue__DOT__far_link_reset) 
                        | (IData)(vlSelfRef.tb_link_queue__DOT__line_cut))) 
                    >> 1U)));
    vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__2__KET____DOT__channel__line_good 
        = (1U & (~ (((IData)(vlSelfRef.tb_link_queue__DOT__near_link_reset) 
                     | ((IData)(vlSelfRef.tb_link_queue__DOT__far_link_reset) 
                        | (IData)(vlSelfRef.tb_link_queue__DOT__line_cut))) 
                    >> 2U)));
    vlSelfRef.tb_link_queue__DOT__corrupted[0U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted;
    vlSelfRef.tb_link_queue__DOT__corrupted[1U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted;
    vlSelfRef.tb_link_queue__DOT__corrupted[2U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted;
    vlSelfRef.tb_link_queue__DOT__near_merge_data[0U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__near_merge_data[1U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__near_merge_data[2U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__merge_data[0U] = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__merge_data[1U] = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__merge_data[2U] = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__merge_hold = 0U;
    vlSelfRef.tb_link_queue__DOT__near_merge_hold = 0U;
    vlSelfRef.tb_link_queue__DOT__time_damaged[1U][0U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_reverse;
    vlSelfRef.tb_link_queue__DOT__time_damaged[0U][0U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_forward;
    vlSelfRef.tb_link_queue__DOT__time_damaged[1U][1U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_reverse;
    vlSelfRef.tb_link_queue__DOT__time_damaged[0U][1U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_forward;
    vlSelfRef.tb_link_queue__DOT__time_damaged[1U][2U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_reverse;
    vlSelfRef.tb_link_queue__DOT__time_damaged[0U][2U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_forward;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_read_data;
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_level 
        = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state))
            ? (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid)))
            : 0U);
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_level 
        = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state))
            ? (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid)))
            : 0U);
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_level 
        = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state))
            ? (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid)))
            : 0U);
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_level 
        = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state))
            ? (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid)))
            : 0U);
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_level 
        = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state))
            ? (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid)))
            : 0U);
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_level 
        = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state))
            ? (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid)))
            : 0U);
    vlSelfRef.__VdfgRegularize_h6e95ff9d_0_0 = ((IData)(vlSelfRef.tb_link_queue__DOT__core_snapshot) 
                                                & (IData)(vlSelfRef.tb_link_queue__DOT__core_snapshot_clear));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_new) 
           & ((IData)(vlSelfRef.tb_link_queue__DOT__seg_first) 
              & (IData)(vlSelfRef.tb_link_queue__DOT__seg_valid)));
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid) 
           & (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state)));
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid) 
           & (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state)));
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid) 
           & (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state)));
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid) 
           & (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state)));
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid) 
           & (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state)));
    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid) 
           & (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible 
        = ((((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
             << 2U) | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                        << 1U) | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready))) 
           & (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__link_enable));
    vlSelfRef.__VdfgRegularize_h6e95ff9d_0_93 = (8U 
                                                 | (7U 
                                                    & ((IData)(vlSelfRef.tb_link_queue__DOT__link_reg_address) 
                                                       - 
                                                       (1U 
                                                        & ((IData)(vlSelfRef.tb_link_queue__DOT__link_reg_address) 
                                                           >> 2U)))));
    vlSelfRef.tb_link_queue__DOT__merge_ready = 0U;
    if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__merge_word) 
         & (~ (IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset)))) {
        vlSelfRef.tb_link_queue__DOT____Vlvbound_h5420fcbe__0 = 1U;
        vlSelfRef.tb_link_queue__DOT____Vlvbound_hd6bb3bcc__0 = 1U;
        if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) {
            vlSelfRef.tb_link_queue__DOT__merge_hold 
                = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__merge_hold)) 
                   | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_h5420fcbe__0) 
                            << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))));
            vlSelfRef.tb_link_queue__DOT__merge_ready 
                = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__merge_ready)) 
                   | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_hd6bb3bcc__0) 
                            << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))));
        }
    }
    vlSelfRef.tb_link_queue__DOT__near_merge_ready = 0U;
    if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__near_merge_word) 
         & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset)))) {
        vlSelfRef.tb_link_queue__DOT____Vlvbound_hd2bac5eb__0 = 1U;
        vlSelfRef.tb_link_queue__DOT____Vlvbound_ha5fff67d__0 = 1U;
        if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) {
            vlSelfRef.tb_link_queue__DOT__near_merge_hold 
                = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__near_merge_hold)) 
                   | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_hd2bac5eb__0) 
                            << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))));
            vlSelfRef.tb_link_queue__DOT__near_merge_ready 
                = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__near_merge_ready)) 
                   | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_ha5fff67d__0) 
                            << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))));
        }
    }
    vlSelfRef.tb_link_queue__DOT__merge_level[0U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__merge_level[1U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__merge_level[2U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__near_merge_level[0U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__near_merge_level[1U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__near_merge_level[2U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__start 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new) 
           | (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray)));
    vlSelfRef.tb_link_queue__DOT__merge_valid = (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid) 
                                                  << 2U) 
                                                 | (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid) 
                                                     << 1U) 
                                                    | (IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid)));
    vlSelfRef.tb_link_queue__DOT__near_merge_valid 
        = (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid) 
            << 2U) | (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid) 
                       << 1U) | (IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid)));
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__last_target;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__request 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after = 0x03ffU;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
        = (0x03feU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    if ((1U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x03fdU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((2U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x03fbU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((3U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x03f7U & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((4U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x03efU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((5U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x03dfU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((6U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x03bfU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((7U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x037fU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((8U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x02ffU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    if ((9U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after 
            = (0x01ffU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
    }
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__Vfuncout 
        = ((0U != ((IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__request) 
                   & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after)))
            ? ([&]() {
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request 
                    = ((IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__request) 
                       & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__after));
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 0U;
                if ((0x00000200U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 9U;
                }
                if ((0x00000100U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 8U;
                }
                if ((0x00000080U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 7U;
                }
                if ((0x00000040U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 6U;
                }
                if ((0x00000020U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 5U;
                }
                if ((0x00000010U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 4U;
                }
                if ((8U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 3U;
                }
                if ((4U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 2U;
                }
                if ((2U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 1U;
                }
                if ((1U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 0U;
                }
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__Vfuncout 
                    = vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick;
            }(), (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__Vfuncout))
            : ([&]() {
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request 
                    = __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__request;
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 0U;
                if ((0x00000200U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 9U;
                }
                if ((0x00000100U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 8U;
                }
                if ((0x00000080U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 7U;
                }
                if ((0x00000040U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 6U;
                }
                if ((0x00000020U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 5U;
                }
                if ((0x00000010U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 4U;
                }
                if ((8U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 3U;
                }
                if ((4U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 2U;
                }
                if ((2U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 1U;
                }
                if ((1U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 0U;
                }
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__Vfuncout 
                    = vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick;
            }(), (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__Vfuncout)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__target_choice 
        = __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1015__Vfuncout;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon 
        = ((~ (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start)) 
           & ((~ (0U != (IData)(vlSelfRef.tb_link_queue__DOT__respray_ready))) 
              & (2U >= (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))));
}

VL_ATTR_COLD void Vtb_link_queue___024root___stl_sequent__TOP__1(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___stl_sequent__TOP__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*3:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__Vfuncout;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request = 0;
    CData/*3:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last = 0;
    SData/*9:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after = 0;
    // Body
    vlSelfRef.__VdfgRegularize_he50b618e_0_0 = ((((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__up)) 
                                                  & ((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__dropping)) 
                                                     & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__respray_active)
                                                         ? 
                                                        ((0x0000007fU 
                                                          & ((IData)(1U) 
                                                             + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__respray_point))) 
                                                         != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__write_point))
                                                         : (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__VdfgRegularize_h21f134a6_0_0)))) 
                                                 << 2U) 
                                                | ((((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__up)) 
                                                     & ((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__dropping)) 
                                                        & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__respray_active)
                                                            ? 
                                                           ((0x0000007fU 
                                                             & ((IData)(1U) 
                                                                + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__respray_point))) 
                                                            != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__write_point))
                                                            : (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__VdfgRegularize_h21f134a6_0_0)))) 
                                                    << 1U) 
                                                   | ((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__up)) 
                                                      & ((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__dropping)) 
                                                         & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__respray_active)
                                                             ? 
                                                            ((0x0000007fU 
                                                              & ((IData)(1U) 
                                                                 + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__respray_point))) 
                                                             != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__write_point))
                                                             : (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__VdfgRegularize_h21f134a6_0_0))))));
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__last_source;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request 
        = vlSelfRef.__VdfgRegularize_he50b618e_0_0;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after = 0x03ffU;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
        = (0x03feU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    if ((1U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x03fdU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((2U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x03fbU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((3U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x03f7U & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((4U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x03efU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((5U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x03dfU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((6U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x03bfU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((7U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x037fU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((8U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x02ffU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    if ((9U <= (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last))) {
        __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after 
            = (0x01ffU & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
    }
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__Vfuncout 
        = ((0U != ((IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request) 
                   & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after)))
            ? ([&]() {
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request 
                    = ((IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request) 
                       & (IData)(__Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after));
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 0U;
                if ((0x00000200U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 9U;
                }
                if ((0x00000100U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 8U;
                }
                if ((0x00000080U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 7U;
                }
                if ((0x00000040U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 6U;
                }
                if ((0x00000020U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 5U;
                }
                if ((0x00000010U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 4U;
                }
                if ((8U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 3U;
                }
                if ((4U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 2U;
                }
                if ((2U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 1U;
                }
                if ((1U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 0U;
                }
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__Vfuncout 
                    = vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick;
            }(), (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__Vfuncout))
            : ([&]() {
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request 
                    = __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request;
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 0U;
                if ((0x00000200U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 9U;
                }
                if ((0x00000100U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 8U;
                }
                if ((0x00000080U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 7U;
                }
                if ((0x00000040U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 6U;
                }
                if ((0x00000020U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 5U;
                }
                if ((0x00000010U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 4U;
                }
                if ((8U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 3U;
                }
                if ((4U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 2U;
                }
                if ((2U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 1U;
                }
                if ((1U & (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request))) {
                    vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 0U;
                }
                vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__Vfuncout 
                    = vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick;
            }(), (IData)(vlSelfRef.__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__Vfuncout)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__source_choice 
        = __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__Vfuncout;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_respray_next 
        = ((~ (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new)) 
           & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon) 
              & ((0U != (IData)(vlSelfRef.__VdfgRegularize_he50b618e_0_0)) 
                 & (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible)))));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);

VL_ATTR_COLD void Vtb_link_queue___024root___eval_stl(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_stl\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1ULL & vlSelfRef.__VstlTriggered[0U])) {
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue___024root___stl_sequent__TOP__0(vlSelf);
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue___024root___stl_sequent__TOP__1(vlSelf);
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
}

VL_ATTR_COLD bool Vtb_link_queue___024root___eval_phase__stl(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_phase__stl\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __VstlExecute;
    // Body
    Vtb_link_queue___024root___eval_triggers_vec__stl(vlSelf);
#ifdef VL_DEBUG
    if (VL_UNLIKELY(vlSymsp->_vm_contextp__->debug())) {
        Vtb_link_queue___024root___dump_triggers__stl(vlSelfRef.__VstlTriggered, "stl"s);
    }
#endif
    __VstlExecute = Vtb_link_queue___024root___trigger_anySet__stl(vlSelfRef.__VstlTriggered);
    if (__VstlExecute) {
        Vtb_link_queue___024root___eval_stl(vlSelf);
    }
    return (__VstlExecute);
}

bool Vtb_link_queue___024root___trigger_anySet__act(const VlUnpacked<QData/*63:0*/, 2> &in);

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_link_queue___024root___dump_triggers__act(const VlUnpacked<QData/*63:0*/, 2> &triggers, const std::string &tag) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___dump_triggers__act\n"); );
    // Body
    if ((1U & (~ (IData)(Vtb_link_queue___024root___trigger_anySet__act(triggers))))) {
        VL_DBG_MSGS("         No '" + tag + "' region triggers active\n");
    }
    if ((1U & (IData)(triggers[0U]))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 0 is active: @(posedge tb_link_queue.core_clk)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 1U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 1 is active: @(posedge tb_link_queue.link_clk)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 2U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 2 is active: @(posedge tb_link_queue.near_core_reset)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 3U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 3 is active: @(posedge tb_link_queue.far_core_reset)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 4U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 4 is active: @(posedge tb_link_queue.link[0].near_framer.link_reset)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 5U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 5 is active: @(posedge tb_link_queue.link[0].far_framer.link_reset)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 6U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 6 is active: @(posedge tb_link_queue.link[1].near_framer.link_reset)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 7U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 7 is active: @(posedge tb_link_queue.link[1].far_framer.link_reset)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 8U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 8 is active: @(posedge tb_link_queue.link[2].near_framer.link_reset)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 9U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 9 is active: @(posedge tb_link_queue.link[2].far_framer.link_reset)\n");
    }
    if ((1U & (IData)(triggers[1U]))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 64 is active: @([true] __VdlySched.awaitingCurrentTime())\n");
    }
    if ((1U & (IData)((triggers[1U] >> 1U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 65 is active: @( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))\n");
    }
    if ((1U & (IData)((triggers[1U] >> 2U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 66 is active: @(negedge tb_link_queue.core_clk)\n");
    }
    if ((1U & (IData)((triggers[1U] >> 3U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 67 is active: @(negedge tb_link_queue.link_clk)\n");
    }
    if ((1U & (IData)((triggers[1U] >> 4U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 68 is active: @( (32'sh3e8 <= tb_link_queue.next_id))\n");
    }
    if ((1U & (IData)((triggers[1U] >> 5U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 69 is active: @( (10'ha0 <= (tb_link_queue.merge_level[2'h2])))\n");
    }
    if ((1U & (IData)((triggers[1U] >> 6U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 70 is active: @( (32'sh4b0 <= tb_link_queue.next_id))\n");
    }
    if ((1U & (IData)((triggers[1U] >> 7U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 71 is active: @(posedge tb_link_queue.link[0].far_framer.rx_write_commit)\n");
    }
    if ((1U & (IData)((triggers[1U] >> 8U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 72 is active: @( (32'sh320 <= tb_link_queue.next_id))\n");
    }
    if ((1U & (IData)((triggers[1U] >> 9U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 73 is active: @( (~ tb_link_queue.ring_poller_busy))\n");
    }
    if ((1U & (IData)((triggers[1U] >> 0x0000000aU)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 74 is active: @( (32'sh1 == tb_link_queue.next_id))\n");
    }
    if ((1U & (IData)((triggers[1U] >> 0x0000000bU)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 75 is active: @( ((32'sh5 <= ((tb_link_queue.time_sent[1'h0])[2'h1])) & (32'sh5 <= ((tb_link_queue.time_sent[1'h1])[2'h2]))))\n");
    }
}
#endif  // VL_DEBUG

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_link_queue___024root___dump_triggers__act_ext(const VlUnpacked<QData/*63:0*/, 3> &ext, const std::string &tag) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___dump_triggers__act_ext\n"); );
    // Locals
    VlUnpacked<QData/*63:0*/, 2> vec;
    IData/*31:0*/ i;
    VlUnpacked<QData/*63:0*/, 2> pre;
    IData/*31:0*/ j;
    // Body
    i = 0U;
    do {
        vec[i] = ext[i];
        i = ((IData)(1U) + i);
    } while ((2U > i));
    Vtb_link_queue___024root___dump_triggers__act(vec, tag);
    j = 0U;
    do {
        pre[j] = ext[j];
        j = ((IData)(1U) + j);
    } while ((1U > j));
    do {
        pre[j] = 0ULL;
        j = ((IData)(1U) + j);
    } while ((2U > j));
    Vtb_link_queue___024root___dump_triggers__act(pre, 
                                                  VL_CONCATN_NNN(tag, " pre"s));
}
#endif  // VL_DEBUG

VL_ATTR_COLD void Vtb_link_queue___024root___ctor_var_reset(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___ctor_var_reset\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelf->tb_link_queue__DOT____Vlvbound_hd2bac5eb__0 = 0;
    vlSelf->tb_link_queue__DOT____Vlvbound_ha5fff67d__0 = 0;
    vlSelf->tb_link_queue__DOT____Vlvbound_h5420fcbe__0 = 0;
    vlSelf->tb_link_queue__DOT____Vlvbound_hd6bb3bcc__0 = 0;
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__reverse_made[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__reverse_taken[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__near_commits[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__far_commits[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 6; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__ring_words[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 6; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__cells_read[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 6; ++__Vi0) {
        for (int __Vi1 = 0; __Vi1 < 8192; ++__Vi1) {
            vlSelf->tb_link_queue__DOT__read_times[__Vi0][__Vi1] = 0;
        }
    }
    const uint64_t __VscopeHash = VL_MURMUR64_HASH(vlSelf->vlNamep);
    vlSelf->tb_link_queue__DOT__cell_valid = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 2032461353269614455ull);
    vlSelf->tb_link_queue__DOT__cell_first = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17228783471833053376ull);
    vlSelf->tb_link_queue__DOT__cell_data = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 5104238570771049232ull);
    vlSelf->tb_link_queue__DOT__respray_ready = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 2495212165056163572ull);
    vlSelf->tb_link_queue__DOT__respray_valid = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 11653084628751030314ull);
    vlSelf->tb_link_queue__DOT__respray_first = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 9991732767566727196ull);
    VL_SCOPED_RAND_RESET_W(640, vlSelf->tb_link_queue__DOT__respray_data, __VscopeHash, 11791764146295425546ull);
    for (int __Vi0 = 0; __Vi0 < 7; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__core_reg_read_data[__Vi0] = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 4272922506140114696ull);
    }
    vlSelf->tb_link_queue__DOT____Vcellout__spray__reg_read_data = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__spray__reg_done = 0;
    for (int __Vi0 = 0; __Vi0 < 6; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__link_reg_read_data[__Vi0] = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 7803581484270693666ull);
    }
    vlSelf->tb_link_queue__DOT__merge_valid = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 9484059525612992901ull);
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__merge_data[__Vi0] = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 12414649153621787093ull);
    }
    vlSelf->tb_link_queue__DOT__merge_ready = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 10160178439729749268ull);
    vlSelf->tb_link_queue__DOT__merge_hold = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 13370200675526902309ull);
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__merge_level[__Vi0] = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 10992510759455990056ull);
    }
    vlSelf->tb_link_queue__DOT__near_merge_valid = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 16304901284764841577ull);
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__near_merge_data[__Vi0] = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 11302392559452152674ull);
    }
    vlSelf->tb_link_queue__DOT__near_merge_ready = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 7670740592832071575ull);
    vlSelf->tb_link_queue__DOT__near_merge_hold = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 2917275078751936076ull);
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__near_merge_level[__Vi0] = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 2723658815515180368ull);
    }
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__corrupted[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__headers_checked[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__frame_headers[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__frame_xoff[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__frame_acks[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        for (int __Vi1 = 0; __Vi1 < 3; ++__Vi1) {
            VL_SCOPED_RAND_RESET_W(128, vlSelf->tb_link_queue__DOT__time_expected[__Vi0][__Vi1].atDefault().data(), __VscopeHash, 17302479851810957531ull);
        }
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        for (int __Vi1 = 0; __Vi1 < 3; ++__Vi1) {
            vlSelf->tb_link_queue__DOT__time_sent[__Vi0][__Vi1] = 0;
        }
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        for (int __Vi1 = 0; __Vi1 < 3; ++__Vi1) {
            vlSelf->tb_link_queue__DOT__time_received[__Vi0][__Vi1] = 0;
        }
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        for (int __Vi1 = 0; __Vi1 < 3; ++__Vi1) {
            vlSelf->tb_link_queue__DOT__time_skipped[__Vi0][__Vi1] = 0;
        }
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        for (int __Vi1 = 0; __Vi1 < 3; ++__Vi1) {
            vlSelf->tb_link_queue__DOT__time_damaged[__Vi0][__Vi1] = 0;
        }
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        for (int __Vi1 = 0; __Vi1 < 3; ++__Vi1) {
            vlSelf->tb_link_queue__DOT__time_damaged_seen[__Vi0][__Vi1] = 0;
        }
    }
    vlSelf->tb_link_queue__DOT__sprayed_to.atDefault() = 0;
    vlSelf->tb_link_queue__DOT__resprayed.atDefault() = 0;
    vlSelf->tb_link_queue__DOT__received.atDefault() = 0;
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__last_in_order[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__merge_cell[__Vi0] = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 16054559882738473919ull);
    }
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__held_cell[__Vi0] = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 4959594150025649558ull);
    }
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__near_merge_cell[__Vi0] = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 8524447103004315082ull);
    }
    vlSelf->tb_link_queue__DOT__frames_sent = 0;
    vlSelf->tb_link_queue__DOT__frames_received = 0;
    vlSelf->tb_link_queue__DOT__crc_errors = 0;
    vlSelf->tb_link_queue__DOT__sequence_drops = 0;
    vlSelf->tb_link_queue__DOT__full_drops = 0;
    vlSelf->tb_link_queue__DOT__replays = 0;
    vlSelf->tb_link_queue__DOT__reverse_frames_sent = 0;
    vlSelf->tb_link_queue__DOT__reverse_frames_received = 0;
    vlSelf->tb_link_queue__DOT__reverse_crc_errors = 0;
    vlSelf->tb_link_queue__DOT__reverse_sequence_drops = 0;
    vlSelf->tb_link_queue__DOT__reverse_full_drops = 0;
    vlSelf->tb_link_queue__DOT__reverse_replays = 0;
    vlSelf->tb_link_queue__DOT__xoff_seen = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13774143157242622814ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2123393750790357880ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4589528625349074217ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6638080120755987627ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 15551317476447726750ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 1844477932503884098ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18289131132409194338ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17386719583748060306ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9775313827689015156ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11340541066621858876ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 12933663094069981558ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 13042266600291660029ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1234584184397062939ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16032091484368337633ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11648201127765339270ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11888208150258825297ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12040133117967988981ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17082996247289717024ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4529311093493322031ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2965090698951915421ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 4438843466578866712ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 8478554726046943416ull);
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_level = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_reverse = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_forward = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted = 0;
    vlSelf->tb_link_queue__DOT____Vcellinp__link__BRA__0__KET____DOT__channel__line_good = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_level = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid = 0;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[__Vi0] = 0;
    }
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9422525922926720769ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10478850886552085633ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15272123908038553532ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16676934677189305137ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 7960447499675857058ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 7841837102670698079ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9720670749032066149ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1438866323060935911ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11016699271123949924ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1873915813062936421ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 14491910310242867757ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 436599251683924292ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14738162015282275412ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1990316553799392225ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9675821953681523303ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8780395584314760153ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9391839702521960522ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15923377064294280765ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12544990881522041951ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11867098034371914317ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 51158740626625593ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 2823074337874625609ull);
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_level = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_reverse = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_forward = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted = 0;
    vlSelf->tb_link_queue__DOT____Vcellinp__link__BRA__1__KET____DOT__channel__line_good = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_level = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid = 0;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[__Vi0] = 0;
    }
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12684284455665247421ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16685858640423795190ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3160689550786532977ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10480752438413420285ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 910007687618674094ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 987677258894458869ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10385008699561204310ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7024434455777604945ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16516925959550312738ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7669773035698492365ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 15869403319411373253ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 7678104315281408812ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2724996106483374716ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8331009834568054392ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8614324785495730040ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15720790292895100015ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3457862023336250426ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9767147293370098884ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6904748288224357871ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1153995690697832896ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 3293994600877271240ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 14264257501122280697ull);
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_level = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_reverse = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_forward = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted = 0;
    vlSelf->tb_link_queue__DOT____Vcellinp__link__BRA__2__KET____DOT__channel__line_good = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_level = 0;
    vlSelf->tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid = 0;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[__Vi0] = 0;
    }
    vlSelf->tb_link_queue__DOT__spray__DOT__link_enable = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 15125425066009122507ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__eligible = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 13958018801298850086ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__last_target = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 14946679000667048496ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__last_source = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 14611893466657414616ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__target_choice = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 9340383562221708515ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__source_choice = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 18014508144966753584ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offer_new = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9094047357132775525ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offered_new = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16629794660092549630ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offered_respray = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 779922976841541271ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offer_source = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 4873170676904956489ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offered_source = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 10751883327667582349ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__source_path = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 5654178806323282177ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offer_target = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 9197555132687845637ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offered_target = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 9676666819095786228ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__remaining = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 12090039015717091669ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__target = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 2857942038850845912ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__start_new = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 878578179863767924ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__start = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4718309470665653801ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__free_soon = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1914287993614241541ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__offer_respray_next = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6348212838758486006ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__word_path = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 3051021437377233261ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 2007376242513419715ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 12750468427849762219ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 16093549915747623729ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 15083141283047515932ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17688210050694131063ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9109959360220609442ull);
    vlSelf->tb_link_queue__DOT__spray__DOT__registers__DOT__hit_sprayed = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8881276068906793978ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 15708938762779042602ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 15708938762779042602ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15708938762779042602ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 5671111193133634730ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 5671111193133634730ull);
    vlSelf->tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5671111193133634730ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 5218570137178690265ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 5218570137178690265ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5218570137178690265ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 15292711797336912458ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 15292711797336912458ull);
    vlSelf->tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15292711797336912458ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 5107432019675951265ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 5107432019675951265ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.atDefault().__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5107432019675951265ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__due = 0;
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 16871892978411367945ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 16871892978411367945ull);
    vlSelf->tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.atDefault().__PVT__error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16871892978411367945ull);
    vlSelf->__VdfgRegularize_he50b618e_0_0 = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__Vfuncout = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__request = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1016__pick = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__Vfuncout = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__request = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1017__pick = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__Vfuncout = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__request = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1019__pick = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__Vfuncout = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__request = 0;
    vlSelf->__Vfunc_tb_link_queue__DOT__spray__DOT__lowest__1020__pick = 0;
    vlSelf->__VdfgRegularize_h6e95ff9d_0_0 = 0;
    vlSelf->__VdfgRegularize_h6e95ff9d_0_93 = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__seg_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__seg_first = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__word_index = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__seg_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__gap_left = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__next_id = 0;
    vlSelf->__VdlyMask__tb_link_queue__DOT__next_id = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__merge_word = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__merge_wait = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__merge_link = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__near_merge_word = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__near_merge_wait = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__near_merge_link = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__cell_first = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__cell_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count = 0;
    vlSelf->__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_read_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid = 0;
    VL_ZERO_RESET_W(128, vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body);
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid = 0;
    VL_ZERO_RESET_W(128, vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body);
    vlSelf->__Vdly__tb_link_queue__DOT__damage_time_forward = 0;
    vlSelf->__VdlyMask__tb_link_queue__DOT__damage_time_forward = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__damage_time_reverse = 0;
    vlSelf->__VdlyMask__tb_link_queue__DOT__damage_time_reverse = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid = 0;
    VL_ZERO_RESET_W(128, vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body);
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid = 0;
    VL_ZERO_RESET_W(128, vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body);
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid = 0;
    VL_ZERO_RESET_W(128, vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body);
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid = 0;
    VL_ZERO_RESET_W(128, vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body);
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__xoff_seen = 0;
    vlSelf->__VdlyMask__tb_link_queue__DOT__xoff_seen = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__target = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__last_target = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__offered_target = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__offer_target = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__offered_source = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__offer_source = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__source_path = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__last_source = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__respray_ready = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__remaining = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__offered_new = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__offer_new = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__cell_valid = 0;
    vlSelf->__Vdly__tb_link_queue__DOT__spray__DOT__link_enable = 0;
    vlSelf->__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_done = 0;
    vlSelf->__VdlyVal__tb_link_queue__DOT__reverse_made__v0 = 0;
    vlSelf->__VdlySet__tb_link_queue__DOT__reverse_made__v0 = 0;
    vlSelf->__VdlyVal__tb_link_queue__DOT__reverse_made__v1 = 0;
    vlSelf->__VdlySet__tb_link_queue__DOT__reverse_made__v1 = 0;
    vlSelf->__VdlyVal__tb_link_queue__DOT__reverse_made__v2 = 0;
    vlSelf->__VdlySet__tb_link_queue__DOT__reverse_made__v2 = 0;
    for (int __Vi0 = 0; __Vi0 < 1; ++__Vi0) {
        vlSelf->__VstlTriggered[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 3; ++__Vi0) {
        vlSelf->__VactTriggered[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        vlSelf->__VactTriggeredAcc[__Vi0] = 0;
    }
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__core_clk__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link_clk__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__near_core_reset__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__far_core_reset__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__link_reset__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__link_reset__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__link_reset__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__link_reset__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__link_reset__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__link_reset__0 = 0;
    vlSelf->__Vtrigprevexpr_h0119000c__1 = 0;
    vlSelf->__Vtrigprevexpr_h72cdb48f__1 = 0;
    vlSelf->__Vtrigprevexpr_hd7262d9b__1 = 0;
    vlSelf->__Vtrigprevexpr_h73051b82__1 = 0;
    vlSelf->__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__rx_write_commit__0 = 0;
    vlSelf->__Vtrigprevexpr_h72b77c2f__1 = 0;
    vlSelf->__Vtrigprevexpr_heb5ab54a__1 = 0;
    vlSelf->__Vtrigprevexpr_h6e13cfd8__1 = 0;
    vlSelf->__Vtrigprevexpr_h5fa34b86__1 = 0;
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        vlSelf->__VnbaTriggered[__Vi0] = 0;
    }
    vlSelf->__Vi = 0;
}
