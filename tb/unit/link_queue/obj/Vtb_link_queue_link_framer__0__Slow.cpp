// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

extern const VlUnpacked<CData/*0:0*/, 128> Vtb_link_queue__ConstPool__TABLE_h827c2f53_0;

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
    CData/*6:0*/ __Vtableidx1;
    __Vtableidx1 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_3;
    __VdfgRegularize_h6e95ff9d_0_3 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_4;
    __VdfgRegularize_h6e95ff9d_0_4 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_5;
    __VdfgRegularize_h6e95ff9d_0_5 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_6;
    __VdfgRegularize_h6e95ff9d_0_6 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_7;
    __VdfgRegularize_h6e95ff9d_0_7 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_8;
    __VdfgRegularize_h6e95ff9d_0_8 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_9;
    __VdfgRegularize_h6e95ff9d_0_9 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_10;
    __VdfgRegularize_h6e95ff9d_0_10 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_11;
    __VdfgRegularize_h6e95ff9d_0_11 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_12;
    __VdfgRegularize_h6e95ff9d_0_12 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_13;
    __VdfgRegularize_h6e95ff9d_0_13 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_14;
    __VdfgRegularize_h6e95ff9d_0_14 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_15;
    __VdfgRegularize_h6e95ff9d_0_15 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_16;
    __VdfgRegularize_h6e95ff9d_0_16 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_17;
    __VdfgRegularize_h6e95ff9d_0_17 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_98;
    __VdfgRegularize_h6e95ff9d_0_98 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_99;
    __VdfgRegularize_h6e95ff9d_0_99 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_100;
    __VdfgRegularize_h6e95ff9d_0_100 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_101;
    __VdfgRegularize_h6e95ff9d_0_101 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_102;
    __VdfgRegularize_h6e95ff9d_0_102 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_103;
    __VdfgRegularize_h6e95ff9d_0_103 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_104;
    __VdfgRegularize_h6e95ff9d_0_104 = 0;
    // Body
    vlSelfRef.link_reset = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset));
    vlSelfRef.__PVT__settled = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    vlSelfRef.__PVT__ack_offset = (0x0000007fU & ((IData)(vlSelfRef.__PVT__header_ack) 
                                                  - (IData)(vlSelfRef.__PVT__acked)));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[0U]))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    vlSelfRef.__PVT__registers__DOT__visit_last = (
                                                   (0U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode))
                                                    ? 
                                                   (0x0fU 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__step))
                                                    : 
                                                   (5U 
                                                    == 
                                                    (7U 
                                                     & (IData)(vlSelfRef.__PVT__registers__DOT__step))));
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up) 
                                      & ((~ (IData)(vlSelfRef.__PVT__session)) 
                                         & (0x40U == (IData)(vlSelfRef.__PVT__down_count))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
        = (((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))
             ? (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[1U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[0U])))
             : (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[3U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[2U])))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    __Vtableidx1 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx1];
    vlSelfRef.pointer_data = ((IData)(vlSelfRef.__PVT__acked) 
                              << 7U);
    vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1 
        = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
           & (3U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_data = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.pointer_valid = 0U;
    if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__sync_pending))) {
        vlSelfRef.pointer_data = (0x00008000U | (((IData)(vlSelfRef.__PVT__acked) 
                                                  << 7U) 
                                                 | (IData)(vlSelfRef.__PVT__top)));
        vlSelfRef.pointer_valid = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    } else if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__rewind_pending))) {
        vlSelfRef.pointer_data = (0x00004000U | ((IData)(vlSelfRef.__PVT__acked) 
                                                 << 7U));
        vlSelfRef.pointer_valid = 1U;
    } else if (((IData)(vlSelfRef.__PVT__session) & 
                ((IData)(vlSelfRef.__PVT__reported_ack) 
                 != (IData)(vlSelfRef.__PVT__acked)))) {
        vlSelfRef.pointer_valid = 1U;
    }
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_room));
    vlSelfRef.__PVT__registers__DOT__hit = (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_valid) 
                                             & (0x0408U 
                                                == 
                                                (0xfff8U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))) 
                                            & ((3U 
                                                != 
                                                (7U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address))) 
                                               & (7U 
                                                  != 
                                                  (7U 
                                                   & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))));
    vlSelfRef.__PVT__transmit__DOT__time_request = 
        ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_done)) 
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid));
    vlSelfRef.__PVT__frame_busy = ((2U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                                   | (3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    vlSelfRef.__VdfgRegularize_h270002ed_0_0 = ((IData)(vlSelfRef.__PVT__ack_seen) 
                                                & (IData)(vlSelfRef.__PVT__session));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4 
        = ((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__transmit__DOT__advance));
    __VdfgRegularize_h6e95ff9d_0_3 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__transmit__DOT__crc), 1U) 
                                       ^ ((1U & (((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 7U)))
                                           ? 0x1021U
                                           : 0U)));
    receive__DOT____Vcellinp__frame_crc__stream = (0x000000ffU 
                                                   & ((IData)(vlSelfRef.__PVT__receive__DOT__crc_second)
                                                       ? 
                                                      ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                       >> 8U)
                                                       : (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__is_scf = ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                                             & (0xfbfbU 
                                                == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__frame_cut = ((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
                                                & ((~ (IData)(vlSelfRef.__PVT__receive__DOT__is_data)) 
                                                   & ((2U 
                                                       == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                                                      | (3U 
                                                         == (IData)(vlSelfRef.__PVT__receive__DOT__state)))));
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__PVT__ack_valid = ((IData)(vlSelfRef.__VdfgRegularize_h270002ed_0_0) 
                                  & (IData)(vlSelfRef.__PVT__ack_in_window));
    vlSelfRef.__PVT__transmit__DOT__decide = ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    __VdfgRegularize_h6e95ff9d_0_4 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_3), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_3) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_98 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__receive__DOT__crc), 1U) 
                                          ^ ((IData)(
                                                     (((IData)(vlSelfRef.__PVT__receive__DOT__crc) 
                                                       >> 0x0000000fU) 
                                                      ^ 
                                                      ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                       >> 7U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    vlSelfRef.__PVT__transmit__DOT__time_start = ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                                  & (IData)(vlSelfRef.__PVT__transmit__DOT__time_request));
    __VdfgRegularize_h6e95ff9d_0_5 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_4), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_4) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_99 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_98), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_98) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
    vlSelfRef.__PVT__replay = ((IData)(vlSelfRef.__PVT__session) 
                               & ((~ (IData)(vlSelfRef.__PVT__xoff_in)) 
                                  & (((IData)(vlSelfRef.__PVT__acked) 
                                      != (IData)(vlSelfRef.__PVT__top)) 
                                     & ((~ (IData)(vlSelfRef.__PVT__ack_moves)) 
                                        & (0x01f3U 
                                           == (IData)(vlSelfRef.__PVT__replay_timer))))));
    __VdfgRegularize_h6e95ff9d_0_6 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_5), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_5) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_100 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_99), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_99) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 5U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_7 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_6), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_6) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 3U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_101 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_100), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_100) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_8 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_7), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_7) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_102 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_101), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_101) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 3U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_9 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_8), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_8) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 1U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_103 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_102), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_102) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_10 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_9), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_9) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_104 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_103), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_103) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 1U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_11 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_10), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_10) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_104), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_104) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
    __VdfgRegularize_h6e95ff9d_0_12 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_11), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_11) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000eU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_13 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_12), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_12) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000dU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_14 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_13), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_13) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000cU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_15 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_14), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_14) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000bU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_16 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_15), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_15) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000aU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_17 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_16), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_16) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 9U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__transmit__DOT__crc_next = (0x0000ffffU 
                                                & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_17), 1U) 
                                                   ^ 
                                                   ((1U 
                                                     & (((IData)(__VdfgRegularize_h6e95ff9d_0_17) 
                                                         >> 0x0000000fU) 
                                                        ^ 
                                                        ((IData)(vlSelfRef.tx_pair_data) 
                                                         >> 8U)))
                                                     ? 0x1021U
                                                     : 0U)));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.__PVT__transmit__DOT__word_ok = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_valid) 
                                               & (((0x0000007fU 
                                                    & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U]) 
                                                   == (IData)(vlSelfRef.__PVT__transmit__DOT__frame_sequence)) 
                                                  & ((1U 
                                                      & (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U] 
                                                         >> 7U)) 
                                                     == 
                                                     (0U 
                                                      == (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)))));
    vlSelfRef.__PVT__frame_start = ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_request)) 
                                    & ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                       & (((IData)(vlSelfRef.__PVT__cell_ready) 
                                           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_valid)) 
                                          & (8U != (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)))));
    vlSelfRef.tx_ready = (((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                           & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                              & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                                 & (IData)(vlSelfRef.__PVT__transmit__DOT__word_ok)))) 
                          | ((~ ((IData)(vlSelfRef.__PVT__frame_busy) 
                                 | ((IData)(vlSelfRef.__PVT__session) 
                                    & (IData)(vlSelfRef.__PVT__head_wanted)))) 
                             & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_valid)));
    vlSelfRef.__PVT__registers__DOT__events = ((((IData)(vlSelfRef.__PVT__replay) 
                                                 << 5U) 
                                                | (((IData)(vlSelfRef.__PVT__full_drop) 
                                                    << 4U) 
                                                   | ((IData)(vlSelfRef.__PVT__sequence_drop) 
                                                      << 3U))) 
                                               | (((IData)(vlSelfRef.__PVT__crc_error) 
                                                   << 2U) 
                                                  | (((IData)(vlSelfRef.__PVT__frame_accepted) 
                                                      << 1U) 
                                                     | (IData)(vlSelfRef.__PVT__frame_start))));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
    CData/*6:0*/ __Vtableidx2;
    __Vtableidx2 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_18;
    __VdfgRegularize_h6e95ff9d_0_18 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_19;
    __VdfgRegularize_h6e95ff9d_0_19 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_20;
    __VdfgRegularize_h6e95ff9d_0_20 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_21;
    __VdfgRegularize_h6e95ff9d_0_21 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_22;
    __VdfgRegularize_h6e95ff9d_0_22 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_23;
    __VdfgRegularize_h6e95ff9d_0_23 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_24;
    __VdfgRegularize_h6e95ff9d_0_24 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_25;
    __VdfgRegularize_h6e95ff9d_0_25 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_26;
    __VdfgRegularize_h6e95ff9d_0_26 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_27;
    __VdfgRegularize_h6e95ff9d_0_27 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_28;
    __VdfgRegularize_h6e95ff9d_0_28 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_29;
    __VdfgRegularize_h6e95ff9d_0_29 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_30;
    __VdfgRegularize_h6e95ff9d_0_30 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_31;
    __VdfgRegularize_h6e95ff9d_0_31 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_32;
    __VdfgRegularize_h6e95ff9d_0_32 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_105;
    __VdfgRegularize_h6e95ff9d_0_105 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_106;
    __VdfgRegularize_h6e95ff9d_0_106 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_107;
    __VdfgRegularize_h6e95ff9d_0_107 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_108;
    __VdfgRegularize_h6e95ff9d_0_108 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_109;
    __VdfgRegularize_h6e95ff9d_0_109 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_110;
    __VdfgRegularize_h6e95ff9d_0_110 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_111;
    __VdfgRegularize_h6e95ff9d_0_111 = 0;
    // Body
    vlSelfRef.link_reset = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset));
    vlSelfRef.__PVT__settled = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    vlSelfRef.__PVT__ack_offset = (0x0000007fU & ((IData)(vlSelfRef.__PVT__header_ack) 
                                                  - (IData)(vlSelfRef.__PVT__acked)));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[0U]))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    vlSelfRef.__PVT__registers__DOT__visit_last = (
                                                   (0U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode))
                                                    ? 
                                                   (0x0fU 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__step))
                                                    : 
                                                   (5U 
                                                    == 
                                                    (7U 
                                                     & (IData)(vlSelfRef.__PVT__registers__DOT__step))));
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up) 
                                      & ((~ (IData)(vlSelfRef.__PVT__session)) 
                                         & (0x40U == (IData)(vlSelfRef.__PVT__down_count))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
        = (((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))
             ? (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[1U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[0U])))
             : (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[3U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[2U])))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    __Vtableidx2 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx2];
    vlSelfRef.pointer_data = ((IData)(vlSelfRef.__PVT__acked) 
                              << 7U);
    vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1 
        = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
           & (3U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_data = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.pointer_valid = 0U;
    if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__sync_pending))) {
        vlSelfRef.pointer_data = (0x00008000U | (((IData)(vlSelfRef.__PVT__acked) 
                                                  << 7U) 
                                                 | (IData)(vlSelfRef.__PVT__top)));
        vlSelfRef.pointer_valid = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    } else if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__rewind_pending))) {
        vlSelfRef.pointer_data = (0x00004000U | ((IData)(vlSelfRef.__PVT__acked) 
                                                 << 7U));
        vlSelfRef.pointer_valid = 1U;
    } else if (((IData)(vlSelfRef.__PVT__session) & 
                ((IData)(vlSelfRef.__PVT__reported_ack) 
                 != (IData)(vlSelfRef.__PVT__acked)))) {
        vlSelfRef.pointer_valid = 1U;
    }
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_room));
    vlSelfRef.__PVT__registers__DOT__hit = (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_valid) 
                                             & (0x0468U 
                                                == 
                                                (0xfff8U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))) 
                                            & ((3U 
                                                != 
                                                (7U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address))) 
                                               & (7U 
                                                  != 
                                                  (7U 
                                                   & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))));
    vlSelfRef.__PVT__transmit__DOT__time_request = 
        ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_done)) 
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid));
    vlSelfRef.__PVT__frame_busy = ((2U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                                   | (3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    vlSelfRef.__VdfgRegularize_h270002ed_0_0 = ((IData)(vlSelfRef.__PVT__ack_seen) 
                                                & (IData)(vlSelfRef.__PVT__session));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4 
        = ((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__transmit__DOT__advance));
    __VdfgRegularize_h6e95ff9d_0_18 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__transmit__DOT__crc), 1U) 
                                          ^ ((1U & 
                                              (((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 7U)))
                                              ? 0x1021U
                                              : 0U)));
    receive__DOT____Vcellinp__frame_crc__stream = (0x000000ffU 
                                                   & ((IData)(vlSelfRef.__PVT__receive__DOT__crc_second)
                                                       ? 
                                                      ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                       >> 8U)
                                                       : (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__is_scf = ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                                             & (0xfbfbU 
                                                == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__frame_cut = ((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
                                                & ((~ (IData)(vlSelfRef.__PVT__receive__DOT__is_data)) 
                                                   & ((2U 
                                                       == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                                                      | (3U 
                                                         == (IData)(vlSelfRef.__PVT__receive__DOT__state)))));
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__PVT__ack_valid = ((IData)(vlSelfRef.__VdfgRegularize_h270002ed_0_0) 
                                  & (IData)(vlSelfRef.__PVT__ack_in_window));
    vlSelfRef.__PVT__transmit__DOT__decide = ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    __VdfgRegularize_h6e95ff9d_0_19 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_18), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_18) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_105 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__receive__DOT__crc), 1U) 
                                           ^ ((IData)(
                                                      (((IData)(vlSelfRef.__PVT__receive__DOT__crc) 
                                                        >> 0x0000000fU) 
                                                       ^ 
                                                       ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                        >> 7U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    vlSelfRef.__PVT__transmit__DOT__time_start = ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                                  & (IData)(vlSelfRef.__PVT__transmit__DOT__time_request));
    __VdfgRegularize_h6e95ff9d_0_20 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_19), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_19) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_106 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_105), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_105) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 6U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
    vlSelfRef.__PVT__replay = ((IData)(vlSelfRef.__PVT__session) 
                               & ((~ (IData)(vlSelfRef.__PVT__xoff_in)) 
                                  & (((IData)(vlSelfRef.__PVT__acked) 
                                      != (IData)(vlSelfRef.__PVT__top)) 
                                     & ((~ (IData)(vlSelfRef.__PVT__ack_moves)) 
                                        & (0x01f3U 
                                           == (IData)(vlSelfRef.__PVT__replay_timer))))));
    __VdfgRegularize_h6e95ff9d_0_21 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_20), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_20) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_107 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_106), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_106) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 5U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_22 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_21), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_21) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 3U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_108 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_107), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_107) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_23 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_22), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_22) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_109 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_108), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_108) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 3U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_24 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_23), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_23) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 1U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_110 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_109), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_109) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_25 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_24), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_24) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_111 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_110), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_110) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 1U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_26 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_25), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_25) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_111), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_111) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
    __VdfgRegularize_h6e95ff9d_0_27 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_26), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_26) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000eU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_28 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_27), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_27) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000dU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_29 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_28), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_28) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000cU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_30 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_29), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_29) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000bU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_31 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_30), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_30) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000aU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_32 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_31), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_31) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 9U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__transmit__DOT__crc_next = (0x0000ffffU 
                                                & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_32), 1U) 
                                                   ^ 
                                                   ((1U 
                                                     & (((IData)(__VdfgRegularize_h6e95ff9d_0_32) 
                                                         >> 0x0000000fU) 
                                                        ^ 
                                                        ((IData)(vlSelfRef.tx_pair_data) 
                                                         >> 8U)))
                                                     ? 0x1021U
                                                     : 0U)));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.__PVT__transmit__DOT__word_ok = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_valid) 
                                               & (((0x0000007fU 
                                                    & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U]) 
                                                   == (IData)(vlSelfRef.__PVT__transmit__DOT__frame_sequence)) 
                                                  & ((1U 
                                                      & (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U] 
                                                         >> 7U)) 
                                                     == 
                                                     (0U 
                                                      == (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)))));
    vlSelfRef.__PVT__frame_start = ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_request)) 
                                    & ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                       & (((IData)(vlSelfRef.__PVT__cell_ready) 
                                           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_valid)) 
                                          & (8U != (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)))));
    vlSelfRef.tx_ready = (((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                           & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                              & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                                 & (IData)(vlSelfRef.__PVT__transmit__DOT__word_ok)))) 
                          | ((~ ((IData)(vlSelfRef.__PVT__frame_busy) 
                                 | ((IData)(vlSelfRef.__PVT__session) 
                                    & (IData)(vlSelfRef.__PVT__head_wanted)))) 
                             & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_valid)));
    vlSelfRef.__PVT__registers__DOT__events = ((((IData)(vlSelfRef.__PVT__replay) 
                                                 << 5U) 
                                                | (((IData)(vlSelfRef.__PVT__full_drop) 
                                                    << 4U) 
                                                   | ((IData)(vlSelfRef.__PVT__sequence_drop) 
                                                      << 3U))) 
                                               | (((IData)(vlSelfRef.__PVT__crc_error) 
                                                   << 2U) 
                                                  | (((IData)(vlSelfRef.__PVT__frame_accepted) 
                                                      << 1U) 
                                                     | (IData)(vlSelfRef.__PVT__frame_start))));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
    CData/*6:0*/ __Vtableidx3;
    __Vtableidx3 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_33;
    __VdfgRegularize_h6e95ff9d_0_33 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_34;
    __VdfgRegularize_h6e95ff9d_0_34 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_35;
    __VdfgRegularize_h6e95ff9d_0_35 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_36;
    __VdfgRegularize_h6e95ff9d_0_36 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_37;
    __VdfgRegularize_h6e95ff9d_0_37 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_38;
    __VdfgRegularize_h6e95ff9d_0_38 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_39;
    __VdfgRegularize_h6e95ff9d_0_39 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_40;
    __VdfgRegularize_h6e95ff9d_0_40 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_41;
    __VdfgRegularize_h6e95ff9d_0_41 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_42;
    __VdfgRegularize_h6e95ff9d_0_42 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_43;
    __VdfgRegularize_h6e95ff9d_0_43 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_44;
    __VdfgRegularize_h6e95ff9d_0_44 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_45;
    __VdfgRegularize_h6e95ff9d_0_45 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_46;
    __VdfgRegularize_h6e95ff9d_0_46 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_47;
    __VdfgRegularize_h6e95ff9d_0_47 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_112;
    __VdfgRegularize_h6e95ff9d_0_112 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_113;
    __VdfgRegularize_h6e95ff9d_0_113 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_114;
    __VdfgRegularize_h6e95ff9d_0_114 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_115;
    __VdfgRegularize_h6e95ff9d_0_115 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_116;
    __VdfgRegularize_h6e95ff9d_0_116 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_117;
    __VdfgRegularize_h6e95ff9d_0_117 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_118;
    __VdfgRegularize_h6e95ff9d_0_118 = 0;
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                  >> 1U));
    vlSelfRef.__PVT__settled = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    vlSelfRef.__PVT__ack_offset = (0x0000007fU & ((IData)(vlSelfRef.__PVT__header_ack) 
                                                  - (IData)(vlSelfRef.__PVT__acked)));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[0U]))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    vlSelfRef.__PVT__registers__DOT__visit_last = (
                                                   (0U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode))
                                                    ? 
                                                   (0x0fU 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__step))
                                                    : 
                                                   (5U 
                                                    == 
                                                    (7U 
                                                     & (IData)(vlSelfRef.__PVT__registers__DOT__step))));
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up) 
                                      & ((~ (IData)(vlSelfRef.__PVT__session)) 
                                         & (0x40U == (IData)(vlSelfRef.__PVT__down_count))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
        = (((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))
             ? (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[1U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[0U])))
             : (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[3U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[2U])))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    __Vtableidx3 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx3];
    vlSelfRef.pointer_data = ((IData)(vlSelfRef.__PVT__acked) 
                              << 7U);
    vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1 
        = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
           & (3U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_data = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.pointer_valid = 0U;
    if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__sync_pending))) {
        vlSelfRef.pointer_data = (0x00008000U | (((IData)(vlSelfRef.__PVT__acked) 
                                                  << 7U) 
                                                 | (IData)(vlSelfRef.__PVT__top)));
        vlSelfRef.pointer_valid = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    } else if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__rewind_pending))) {
        vlSelfRef.pointer_data = (0x00004000U | ((IData)(vlSelfRef.__PVT__acked) 
                                                 << 7U));
        vlSelfRef.pointer_valid = 1U;
    } else if (((IData)(vlSelfRef.__PVT__session) & 
                ((IData)(vlSelfRef.__PVT__reported_ack) 
                 != (IData)(vlSelfRef.__PVT__acked)))) {
        vlSelfRef.pointer_valid = 1U;
    }
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_room));
    vlSelfRef.__PVT__registers__DOT__hit = (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_valid) 
                                             & (0x0428U 
                                                == 
                                                (0xfff8U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))) 
                                            & ((3U 
                                                != 
                                                (7U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address))) 
                                               & (7U 
                                                  != 
                                                  (7U 
                                                   & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))));
    vlSelfRef.__PVT__transmit__DOT__time_request = 
        ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_done)) 
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid));
    vlSelfRef.__PVT__frame_busy = ((2U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                                   | (3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    vlSelfRef.__VdfgRegularize_h270002ed_0_0 = ((IData)(vlSelfRef.__PVT__ack_seen) 
                                                & (IData)(vlSelfRef.__PVT__session));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4 
        = ((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__transmit__DOT__advance));
    __VdfgRegularize_h6e95ff9d_0_33 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__transmit__DOT__crc), 1U) 
                                          ^ ((1U & 
                                              (((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 7U)))
                                              ? 0x1021U
                                              : 0U)));
    receive__DOT____Vcellinp__frame_crc__stream = (0x000000ffU 
                                                   & ((IData)(vlSelfRef.__PVT__receive__DOT__crc_second)
                                                       ? 
                                                      ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                       >> 8U)
                                                       : (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__is_scf = ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                                             & (0xfbfbU 
                                                == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__frame_cut = ((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
                                                & ((~ (IData)(vlSelfRef.__PVT__receive__DOT__is_data)) 
                                                   & ((2U 
                                                       == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                                                      | (3U 
                                                         == (IData)(vlSelfRef.__PVT__receive__DOT__state)))));
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__PVT__ack_valid = ((IData)(vlSelfRef.__VdfgRegularize_h270002ed_0_0) 
                                  & (IData)(vlSelfRef.__PVT__ack_in_window));
    vlSelfRef.__PVT__transmit__DOT__decide = ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    __VdfgRegularize_h6e95ff9d_0_34 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_33), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_33) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_112 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__receive__DOT__crc), 1U) 
                                           ^ ((IData)(
                                                      (((IData)(vlSelfRef.__PVT__receive__DOT__crc) 
                                                        >> 0x0000000fU) 
                                                       ^ 
                                                       ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                        >> 7U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    vlSelfRef.__PVT__transmit__DOT__time_start = ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                                  & (IData)(vlSelfRef.__PVT__transmit__DOT__time_request));
    __VdfgRegularize_h6e95ff9d_0_35 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_34), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_34) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_113 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_112), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_112) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 6U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
    vlSelfRef.__PVT__replay = ((IData)(vlSelfRef.__PVT__session) 
                               & ((~ (IData)(vlSelfRef.__PVT__xoff_in)) 
                                  & (((IData)(vlSelfRef.__PVT__acked) 
                                      != (IData)(vlSelfRef.__PVT__top)) 
                                     & ((~ (IData)(vlSelfRef.__PVT__ack_moves)) 
                                        & (0x01f3U 
                                           == (IData)(vlSelfRef.__PVT__replay_timer))))));
    __VdfgRegularize_h6e95ff9d_0_36 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_35), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_35) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_114 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_113), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_113) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 5U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_37 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_36), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_36) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 3U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_115 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_114), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_114) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_38 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_37), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_37) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_116 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_115), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_115) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 3U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_39 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_38), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_38) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 1U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_117 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_116), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_116) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_40 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_39), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_39) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_118 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_117), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_117) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 1U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_41 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_40), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_40) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_118), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_118) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
    __VdfgRegularize_h6e95ff9d_0_42 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_41), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_41) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000eU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_43 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_42), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_42) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000dU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_44 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_43), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_43) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000cU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_45 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_44), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_44) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000bU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_46 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_45), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_45) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000aU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_47 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_46), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_46) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 9U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__transmit__DOT__crc_next = (0x0000ffffU 
                                                & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_47), 1U) 
                                                   ^ 
                                                   ((1U 
                                                     & (((IData)(__VdfgRegularize_h6e95ff9d_0_47) 
                                                         >> 0x0000000fU) 
                                                        ^ 
                                                        ((IData)(vlSelfRef.tx_pair_data) 
                                                         >> 8U)))
                                                     ? 0x1021U
                                                     : 0U)));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.__PVT__transmit__DOT__word_ok = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_valid) 
                                               & (((0x0000007fU 
                                                    & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U]) 
                                                   == (IData)(vlSelfRef.__PVT__transmit__DOT__frame_sequence)) 
                                                  & ((1U 
                                                      & (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U] 
                                                         >> 7U)) 
                                                     == 
                                                     (0U 
                                                      == (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)))));
    vlSelfRef.__PVT__frame_start = ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_request)) 
                                    & ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                       & (((IData)(vlSelfRef.__PVT__cell_ready) 
                                           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_valid)) 
                                          & (8U != (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)))));
    vlSelfRef.tx_ready = (((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                           & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                              & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                                 & (IData)(vlSelfRef.__PVT__transmit__DOT__word_ok)))) 
                          | ((~ ((IData)(vlSelfRef.__PVT__frame_busy) 
                                 | ((IData)(vlSelfRef.__PVT__session) 
                                    & (IData)(vlSelfRef.__PVT__head_wanted)))) 
                             & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_valid)));
    vlSelfRef.__PVT__registers__DOT__events = ((((IData)(vlSelfRef.__PVT__replay) 
                                                 << 5U) 
                                                | (((IData)(vlSelfRef.__PVT__full_drop) 
                                                    << 4U) 
                                                   | ((IData)(vlSelfRef.__PVT__sequence_drop) 
                                                      << 3U))) 
                                               | (((IData)(vlSelfRef.__PVT__crc_error) 
                                                   << 2U) 
                                                  | (((IData)(vlSelfRef.__PVT__frame_accepted) 
                                                      << 1U) 
                                                     | (IData)(vlSelfRef.__PVT__frame_start))));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
    CData/*6:0*/ __Vtableidx4;
    __Vtableidx4 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_48;
    __VdfgRegularize_h6e95ff9d_0_48 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_49;
    __VdfgRegularize_h6e95ff9d_0_49 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_50;
    __VdfgRegularize_h6e95ff9d_0_50 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_51;
    __VdfgRegularize_h6e95ff9d_0_51 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_52;
    __VdfgRegularize_h6e95ff9d_0_52 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_53;
    __VdfgRegularize_h6e95ff9d_0_53 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_54;
    __VdfgRegularize_h6e95ff9d_0_54 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_55;
    __VdfgRegularize_h6e95ff9d_0_55 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_56;
    __VdfgRegularize_h6e95ff9d_0_56 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_57;
    __VdfgRegularize_h6e95ff9d_0_57 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_58;
    __VdfgRegularize_h6e95ff9d_0_58 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_59;
    __VdfgRegularize_h6e95ff9d_0_59 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_60;
    __VdfgRegularize_h6e95ff9d_0_60 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_61;
    __VdfgRegularize_h6e95ff9d_0_61 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_62;
    __VdfgRegularize_h6e95ff9d_0_62 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_119;
    __VdfgRegularize_h6e95ff9d_0_119 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_120;
    __VdfgRegularize_h6e95ff9d_0_120 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_121;
    __VdfgRegularize_h6e95ff9d_0_121 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_122;
    __VdfgRegularize_h6e95ff9d_0_122 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_123;
    __VdfgRegularize_h6e95ff9d_0_123 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_124;
    __VdfgRegularize_h6e95ff9d_0_124 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_125;
    __VdfgRegularize_h6e95ff9d_0_125 = 0;
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                  >> 1U));
    vlSelfRef.__PVT__settled = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    vlSelfRef.__PVT__ack_offset = (0x0000007fU & ((IData)(vlSelfRef.__PVT__header_ack) 
                                                  - (IData)(vlSelfRef.__PVT__acked)));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[0U]))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    vlSelfRef.__PVT__registers__DOT__visit_last = (
                                                   (0U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode))
                                                    ? 
                                                   (0x0fU 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__step))
                                                    : 
                                                   (5U 
                                                    == 
                                                    (7U 
                                                     & (IData)(vlSelfRef.__PVT__registers__DOT__step))));
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up) 
                                      & ((~ (IData)(vlSelfRef.__PVT__session)) 
                                         & (0x40U == (IData)(vlSelfRef.__PVT__down_count))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
        = (((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))
             ? (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[1U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[0U])))
             : (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[3U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[2U])))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    __Vtableidx4 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx4];
    vlSelfRef.pointer_data = ((IData)(vlSelfRef.__PVT__acked) 
                              << 7U);
    vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1 
        = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
           & (3U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_data = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.pointer_valid = 0U;
    if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__sync_pending))) {
        vlSelfRef.pointer_data = (0x00008000U | (((IData)(vlSelfRef.__PVT__acked) 
                                                  << 7U) 
                                                 | (IData)(vlSelfRef.__PVT__top)));
        vlSelfRef.pointer_valid = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    } else if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__rewind_pending))) {
        vlSelfRef.pointer_data = (0x00004000U | ((IData)(vlSelfRef.__PVT__acked) 
                                                 << 7U));
        vlSelfRef.pointer_valid = 1U;
    } else if (((IData)(vlSelfRef.__PVT__session) & 
                ((IData)(vlSelfRef.__PVT__reported_ack) 
                 != (IData)(vlSelfRef.__PVT__acked)))) {
        vlSelfRef.pointer_valid = 1U;
    }
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_room));
    vlSelfRef.__PVT__registers__DOT__hit = (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_valid) 
                                             & (0x0488U 
                                                == 
                                                (0xfff8U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))) 
                                            & ((3U 
                                                != 
                                                (7U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address))) 
                                               & (7U 
                                                  != 
                                                  (7U 
                                                   & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))));
    vlSelfRef.__PVT__transmit__DOT__time_request = 
        ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_done)) 
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid));
    vlSelfRef.__PVT__frame_busy = ((2U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                                   | (3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    vlSelfRef.__VdfgRegularize_h270002ed_0_0 = ((IData)(vlSelfRef.__PVT__ack_seen) 
                                                & (IData)(vlSelfRef.__PVT__session));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4 
        = ((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__transmit__DOT__advance));
    __VdfgRegularize_h6e95ff9d_0_48 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__transmit__DOT__crc), 1U) 
                                          ^ ((1U & 
                                              (((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 7U)))
                                              ? 0x1021U
                                              : 0U)));
    receive__DOT____Vcellinp__frame_crc__stream = (0x000000ffU 
                                                   & ((IData)(vlSelfRef.__PVT__receive__DOT__crc_second)
                                                       ? 
                                                      ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                       >> 8U)
                                                       : (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__is_scf = ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                                             & (0xfbfbU 
                                                == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__frame_cut = ((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
                                                & ((~ (IData)(vlSelfRef.__PVT__receive__DOT__is_data)) 
                                                   & ((2U 
                                                       == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                                                      | (3U 
                                                         == (IData)(vlSelfRef.__PVT__receive__DOT__state)))));
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__PVT__ack_valid = ((IData)(vlSelfRef.__VdfgRegularize_h270002ed_0_0) 
                                  & (IData)(vlSelfRef.__PVT__ack_in_window));
    vlSelfRef.__PVT__transmit__DOT__decide = ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    __VdfgRegularize_h6e95ff9d_0_49 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_48), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_48) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_119 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__receive__DOT__crc), 1U) 
                                           ^ ((IData)(
                                                      (((IData)(vlSelfRef.__PVT__receive__DOT__crc) 
                                                        >> 0x0000000fU) 
                                                       ^ 
                                                       ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                        >> 7U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    vlSelfRef.__PVT__transmit__DOT__time_start = ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                                  & (IData)(vlSelfRef.__PVT__transmit__DOT__time_request));
    __VdfgRegularize_h6e95ff9d_0_50 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_49), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_49) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_120 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_119), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_119) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 6U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
    vlSelfRef.__PVT__replay = ((IData)(vlSelfRef.__PVT__session) 
                               & ((~ (IData)(vlSelfRef.__PVT__xoff_in)) 
                                  & (((IData)(vlSelfRef.__PVT__acked) 
                                      != (IData)(vlSelfRef.__PVT__top)) 
                                     & ((~ (IData)(vlSelfRef.__PVT__ack_moves)) 
                                        & (0x01f3U 
                                           == (IData)(vlSelfRef.__PVT__replay_timer))))));
    __VdfgRegularize_h6e95ff9d_0_51 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_50), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_50) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_121 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_120), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_120) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 5U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_52 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_51), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_51) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 3U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_122 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_121), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_121) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_53 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_52), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_52) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_123 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_122), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_122) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 3U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_54 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_53), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_53) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 1U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_124 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_123), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_123) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_55 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_54), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_54) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_125 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_124), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_124) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 1U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_56 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_55), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_55) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_125), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_125) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
    __VdfgRegularize_h6e95ff9d_0_57 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_56), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_56) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000eU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_58 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_57), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_57) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000dU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_59 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_58), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_58) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000cU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_60 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_59), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_59) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000bU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_61 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_60), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_60) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000aU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_62 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_61), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_61) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 9U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__transmit__DOT__crc_next = (0x0000ffffU 
                                                & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_62), 1U) 
                                                   ^ 
                                                   ((1U 
                                                     & (((IData)(__VdfgRegularize_h6e95ff9d_0_62) 
                                                         >> 0x0000000fU) 
                                                        ^ 
                                                        ((IData)(vlSelfRef.tx_pair_data) 
                                                         >> 8U)))
                                                     ? 0x1021U
                                                     : 0U)));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.__PVT__transmit__DOT__word_ok = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_valid) 
                                               & (((0x0000007fU 
                                                    & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U]) 
                                                   == (IData)(vlSelfRef.__PVT__transmit__DOT__frame_sequence)) 
                                                  & ((1U 
                                                      & (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U] 
                                                         >> 7U)) 
                                                     == 
                                                     (0U 
                                                      == (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)))));
    vlSelfRef.__PVT__frame_start = ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_request)) 
                                    & ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                       & (((IData)(vlSelfRef.__PVT__cell_ready) 
                                           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_valid)) 
                                          & (8U != (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)))));
    vlSelfRef.tx_ready = (((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                           & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                              & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                                 & (IData)(vlSelfRef.__PVT__transmit__DOT__word_ok)))) 
                          | ((~ ((IData)(vlSelfRef.__PVT__frame_busy) 
                                 | ((IData)(vlSelfRef.__PVT__session) 
                                    & (IData)(vlSelfRef.__PVT__head_wanted)))) 
                             & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_valid)));
    vlSelfRef.__PVT__registers__DOT__events = ((((IData)(vlSelfRef.__PVT__replay) 
                                                 << 5U) 
                                                | (((IData)(vlSelfRef.__PVT__full_drop) 
                                                    << 4U) 
                                                   | ((IData)(vlSelfRef.__PVT__sequence_drop) 
                                                      << 3U))) 
                                               | (((IData)(vlSelfRef.__PVT__crc_error) 
                                                   << 2U) 
                                                  | (((IData)(vlSelfRef.__PVT__frame_accepted) 
                                                      << 1U) 
                                                     | (IData)(vlSelfRef.__PVT__frame_start))));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
    CData/*6:0*/ __Vtableidx5;
    __Vtableidx5 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_63;
    __VdfgRegularize_h6e95ff9d_0_63 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_64;
    __VdfgRegularize_h6e95ff9d_0_64 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_65;
    __VdfgRegularize_h6e95ff9d_0_65 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_66;
    __VdfgRegularize_h6e95ff9d_0_66 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_67;
    __VdfgRegularize_h6e95ff9d_0_67 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_68;
    __VdfgRegularize_h6e95ff9d_0_68 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_69;
    __VdfgRegularize_h6e95ff9d_0_69 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_70;
    __VdfgRegularize_h6e95ff9d_0_70 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_71;
    __VdfgRegularize_h6e95ff9d_0_71 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_72;
    __VdfgRegularize_h6e95ff9d_0_72 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_73;
    __VdfgRegularize_h6e95ff9d_0_73 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_74;
    __VdfgRegularize_h6e95ff9d_0_74 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_75;
    __VdfgRegularize_h6e95ff9d_0_75 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_76;
    __VdfgRegularize_h6e95ff9d_0_76 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_77;
    __VdfgRegularize_h6e95ff9d_0_77 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_126;
    __VdfgRegularize_h6e95ff9d_0_126 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_127;
    __VdfgRegularize_h6e95ff9d_0_127 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_128;
    __VdfgRegularize_h6e95ff9d_0_128 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_129;
    __VdfgRegularize_h6e95ff9d_0_129 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_130;
    __VdfgRegularize_h6e95ff9d_0_130 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_131;
    __VdfgRegularize_h6e95ff9d_0_131 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_132;
    __VdfgRegularize_h6e95ff9d_0_132 = 0;
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                  >> 2U));
    vlSelfRef.__PVT__settled = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    vlSelfRef.__PVT__ack_offset = (0x0000007fU & ((IData)(vlSelfRef.__PVT__header_ack) 
                                                  - (IData)(vlSelfRef.__PVT__acked)));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[0U]))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    vlSelfRef.__PVT__registers__DOT__visit_last = (
                                                   (0U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode))
                                                    ? 
                                                   (0x0fU 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__step))
                                                    : 
                                                   (5U 
                                                    == 
                                                    (7U 
                                                     & (IData)(vlSelfRef.__PVT__registers__DOT__step))));
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up) 
                                      & ((~ (IData)(vlSelfRef.__PVT__session)) 
                                         & (0x40U == (IData)(vlSelfRef.__PVT__down_count))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
        = (((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))
             ? (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[1U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[0U])))
             : (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[3U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[2U])))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    __Vtableidx5 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx5];
    vlSelfRef.pointer_data = ((IData)(vlSelfRef.__PVT__acked) 
                              << 7U);
    vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1 
        = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
           & (3U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_data = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.pointer_valid = 0U;
    if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__sync_pending))) {
        vlSelfRef.pointer_data = (0x00008000U | (((IData)(vlSelfRef.__PVT__acked) 
                                                  << 7U) 
                                                 | (IData)(vlSelfRef.__PVT__top)));
        vlSelfRef.pointer_valid = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    } else if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__rewind_pending))) {
        vlSelfRef.pointer_data = (0x00004000U | ((IData)(vlSelfRef.__PVT__acked) 
                                                 << 7U));
        vlSelfRef.pointer_valid = 1U;
    } else if (((IData)(vlSelfRef.__PVT__session) & 
                ((IData)(vlSelfRef.__PVT__reported_ack) 
                 != (IData)(vlSelfRef.__PVT__acked)))) {
        vlSelfRef.pointer_valid = 1U;
    }
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_room));
    vlSelfRef.__PVT__registers__DOT__hit = (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_valid) 
                                             & (0x0448U 
                                                == 
                                                (0xfff8U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))) 
                                            & ((3U 
                                                != 
                                                (7U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address))) 
                                               & (7U 
                                                  != 
                                                  (7U 
                                                   & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))));
    vlSelfRef.__PVT__transmit__DOT__time_request = 
        ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_done)) 
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid));
    vlSelfRef.__PVT__frame_busy = ((2U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                                   | (3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    vlSelfRef.__VdfgRegularize_h270002ed_0_0 = ((IData)(vlSelfRef.__PVT__ack_seen) 
                                                & (IData)(vlSelfRef.__PVT__session));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4 
        = ((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__transmit__DOT__advance));
    __VdfgRegularize_h6e95ff9d_0_63 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__transmit__DOT__crc), 1U) 
                                          ^ ((1U & 
                                              (((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 7U)))
                                              ? 0x1021U
                                              : 0U)));
    receive__DOT____Vcellinp__frame_crc__stream = (0x000000ffU 
                                                   & ((IData)(vlSelfRef.__PVT__receive__DOT__crc_second)
                                                       ? 
                                                      ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                       >> 8U)
                                                       : (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__is_scf = ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                                             & (0xfbfbU 
                                                == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__frame_cut = ((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
                                                & ((~ (IData)(vlSelfRef.__PVT__receive__DOT__is_data)) 
                                                   & ((2U 
                                                       == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                                                      | (3U 
                                                         == (IData)(vlSelfRef.__PVT__receive__DOT__state)))));
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__PVT__ack_valid = ((IData)(vlSelfRef.__VdfgRegularize_h270002ed_0_0) 
                                  & (IData)(vlSelfRef.__PVT__ack_in_window));
    vlSelfRef.__PVT__transmit__DOT__decide = ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    __VdfgRegularize_h6e95ff9d_0_64 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_63), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_63) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_126 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__receive__DOT__crc), 1U) 
                                           ^ ((IData)(
                                                      (((IData)(vlSelfRef.__PVT__receive__DOT__crc) 
                                                        >> 0x0000000fU) 
                                                       ^ 
                                                       ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                        >> 7U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    vlSelfRef.__PVT__transmit__DOT__time_start = ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                                  & (IData)(vlSelfRef.__PVT__transmit__DOT__time_request));
    __VdfgRegularize_h6e95ff9d_0_65 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_64), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_64) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_127 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_126), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_126) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 6U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
    vlSelfRef.__PVT__replay = ((IData)(vlSelfRef.__PVT__session) 
                               & ((~ (IData)(vlSelfRef.__PVT__xoff_in)) 
                                  & (((IData)(vlSelfRef.__PVT__acked) 
                                      != (IData)(vlSelfRef.__PVT__top)) 
                                     & ((~ (IData)(vlSelfRef.__PVT__ack_moves)) 
                                        & (0x01f3U 
                                           == (IData)(vlSelfRef.__PVT__replay_timer))))));
    __VdfgRegularize_h6e95ff9d_0_66 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_65), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_65) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_128 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_127), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_127) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 5U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_67 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_66), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_66) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 3U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_129 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_128), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_128) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_68 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_67), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_67) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_130 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_129), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_129) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 3U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_69 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_68), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_68) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 1U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_131 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_130), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_130) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_70 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_69), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_69) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_132 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_131), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_131) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 1U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_71 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_70), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_70) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_132), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_132) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
    __VdfgRegularize_h6e95ff9d_0_72 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_71), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_71) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000eU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_73 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_72), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_72) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000dU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_74 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_73), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_73) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000cU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_75 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_74), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_74) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000bU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_76 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_75), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_75) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000aU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_77 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_76), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_76) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 9U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__transmit__DOT__crc_next = (0x0000ffffU 
                                                & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_77), 1U) 
                                                   ^ 
                                                   ((1U 
                                                     & (((IData)(__VdfgRegularize_h6e95ff9d_0_77) 
                                                         >> 0x0000000fU) 
                                                        ^ 
                                                        ((IData)(vlSelfRef.tx_pair_data) 
                                                         >> 8U)))
                                                     ? 0x1021U
                                                     : 0U)));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.__PVT__transmit__DOT__word_ok = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_valid) 
                                               & (((0x0000007fU 
                                                    & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U]) 
                                                   == (IData)(vlSelfRef.__PVT__transmit__DOT__frame_sequence)) 
                                                  & ((1U 
                                                      & (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U] 
                                                         >> 7U)) 
                                                     == 
                                                     (0U 
                                                      == (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)))));
    vlSelfRef.__PVT__frame_start = ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_request)) 
                                    & ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                       & (((IData)(vlSelfRef.__PVT__cell_ready) 
                                           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_valid)) 
                                          & (8U != (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)))));
    vlSelfRef.tx_ready = (((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                           & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                              & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                                 & (IData)(vlSelfRef.__PVT__transmit__DOT__word_ok)))) 
                          | ((~ ((IData)(vlSelfRef.__PVT__frame_busy) 
                                 | ((IData)(vlSelfRef.__PVT__session) 
                                    & (IData)(vlSelfRef.__PVT__head_wanted)))) 
                             & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_valid)));
    vlSelfRef.__PVT__registers__DOT__events = ((((IData)(vlSelfRef.__PVT__replay) 
                                                 << 5U) 
                                                | (((IData)(vlSelfRef.__PVT__full_drop) 
                                                    << 4U) 
                                                   | ((IData)(vlSelfRef.__PVT__sequence_drop) 
                                                      << 3U))) 
                                               | (((IData)(vlSelfRef.__PVT__crc_error) 
                                                   << 2U) 
                                                  | (((IData)(vlSelfRef.__PVT__frame_accepted) 
                                                      << 1U) 
                                                     | (IData)(vlSelfRef.__PVT__frame_start))));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
    CData/*6:0*/ __Vtableidx6;
    __Vtableidx6 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_78;
    __VdfgRegularize_h6e95ff9d_0_78 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_79;
    __VdfgRegularize_h6e95ff9d_0_79 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_80;
    __VdfgRegularize_h6e95ff9d_0_80 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_81;
    __VdfgRegularize_h6e95ff9d_0_81 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_82;
    __VdfgRegularize_h6e95ff9d_0_82 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_83;
    __VdfgRegularize_h6e95ff9d_0_83 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_84;
    __VdfgRegularize_h6e95ff9d_0_84 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_85;
    __VdfgRegularize_h6e95ff9d_0_85 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_86;
    __VdfgRegularize_h6e95ff9d_0_86 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_87;
    __VdfgRegularize_h6e95ff9d_0_87 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_88;
    __VdfgRegularize_h6e95ff9d_0_88 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_89;
    __VdfgRegularize_h6e95ff9d_0_89 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_90;
    __VdfgRegularize_h6e95ff9d_0_90 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_91;
    __VdfgRegularize_h6e95ff9d_0_91 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_92;
    __VdfgRegularize_h6e95ff9d_0_92 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_133;
    __VdfgRegularize_h6e95ff9d_0_133 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_134;
    __VdfgRegularize_h6e95ff9d_0_134 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_135;
    __VdfgRegularize_h6e95ff9d_0_135 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_136;
    __VdfgRegularize_h6e95ff9d_0_136 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_137;
    __VdfgRegularize_h6e95ff9d_0_137 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_138;
    __VdfgRegularize_h6e95ff9d_0_138 = 0;
    SData/*15:0*/ __VdfgRegularize_h6e95ff9d_0_139;
    __VdfgRegularize_h6e95ff9d_0_139 = 0;
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                  >> 2U));
    vlSelfRef.__PVT__settled = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    vlSelfRef.__PVT__ack_offset = (0x0000007fU & ((IData)(vlSelfRef.__PVT__header_ack) 
                                                  - (IData)(vlSelfRef.__PVT__acked)));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[0U]))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    vlSelfRef.__PVT__registers__DOT__visit_last = (
                                                   (0U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode))
                                                    ? 
                                                   (0x0fU 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__step))
                                                    : 
                                                   (5U 
                                                    == 
                                                    (7U 
                                                     & (IData)(vlSelfRef.__PVT__registers__DOT__step))));
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up) 
                                      & ((~ (IData)(vlSelfRef.__PVT__session)) 
                                         & (0x40U == (IData)(vlSelfRef.__PVT__down_count))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
        = (((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))
             ? (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[1U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[0U])))
             : (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[3U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[2U])))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    __Vtableidx6 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx6];
    vlSelfRef.pointer_data = ((IData)(vlSelfRef.__PVT__acked) 
                              << 7U);
    vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1 
        = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
           & (3U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_data = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.pointer_valid = 0U;
    if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__sync_pending))) {
        vlSelfRef.pointer_data = (0x00008000U | (((IData)(vlSelfRef.__PVT__acked) 
                                                  << 7U) 
                                                 | (IData)(vlSelfRef.__PVT__top)));
        vlSelfRef.pointer_valid = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    } else if (((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__rewind_pending))) {
        vlSelfRef.pointer_data = (0x00004000U | ((IData)(vlSelfRef.__PVT__acked) 
                                                 << 7U));
        vlSelfRef.pointer_valid = 1U;
    } else if (((IData)(vlSelfRef.__PVT__session) & 
                ((IData)(vlSelfRef.__PVT__reported_ack) 
                 != (IData)(vlSelfRef.__PVT__acked)))) {
        vlSelfRef.pointer_valid = 1U;
    }
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_room));
    vlSelfRef.__PVT__registers__DOT__hit = (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_valid) 
                                             & (0x04a8U 
                                                == 
                                                (0xfff8U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))) 
                                            & ((3U 
                                                != 
                                                (7U 
                                                 & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address))) 
                                               & (7U 
                                                  != 
                                                  (7U 
                                                   & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_address)))));
    vlSelfRef.__PVT__transmit__DOT__time_request = 
        ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_done)) 
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid));
    vlSelfRef.__PVT__frame_busy = ((2U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                                   | (3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    vlSelfRef.__VdfgRegularize_h270002ed_0_0 = ((IData)(vlSelfRef.__PVT__ack_seen) 
                                                & (IData)(vlSelfRef.__PVT__session));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4 
        = ((IData)(vlSelfRef.__PVT__session) & (IData)(vlSelfRef.__PVT__transmit__DOT__advance));
    __VdfgRegularize_h6e95ff9d_0_78 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__transmit__DOT__crc), 1U) 
                                          ^ ((1U & 
                                              (((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 7U)))
                                              ? 0x1021U
                                              : 0U)));
    receive__DOT____Vcellinp__frame_crc__stream = (0x000000ffU 
                                                   & ((IData)(vlSelfRef.__PVT__receive__DOT__crc_second)
                                                       ? 
                                                      ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                       >> 8U)
                                                       : (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__is_scf = ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                                             & (0xfbfbU 
                                                == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__receive__DOT__frame_cut = ((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
                                                & ((~ (IData)(vlSelfRef.__PVT__receive__DOT__is_data)) 
                                                   & ((2U 
                                                       == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                                                      | (3U 
                                                         == (IData)(vlSelfRef.__PVT__receive__DOT__state)))));
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__PVT__ack_valid = ((IData)(vlSelfRef.__VdfgRegularize_h270002ed_0_0) 
                                  & (IData)(vlSelfRef.__PVT__ack_in_window));
    vlSelfRef.__PVT__transmit__DOT__decide = ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    __VdfgRegularize_h6e95ff9d_0_79 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_78), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_78) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_133 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__receive__DOT__crc), 1U) 
                                           ^ ((IData)(
                                                      (((IData)(vlSelfRef.__PVT__receive__DOT__crc) 
                                                        >> 0x0000000fU) 
                                                       ^ 
                                                       ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                        >> 7U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    vlSelfRef.__PVT__transmit__DOT__time_start = ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                                  & (IData)(vlSelfRef.__PVT__transmit__DOT__time_request));
    __VdfgRegularize_h6e95ff9d_0_80 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_79), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_79) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_134 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_133), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_133) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 6U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
    vlSelfRef.__PVT__replay = ((IData)(vlSelfRef.__PVT__session) 
                               & ((~ (IData)(vlSelfRef.__PVT__xoff_in)) 
                                  & (((IData)(vlSelfRef.__PVT__acked) 
                                      != (IData)(vlSelfRef.__PVT__top)) 
                                     & ((~ (IData)(vlSelfRef.__PVT__ack_moves)) 
                                        & (0x01f3U 
                                           == (IData)(vlSelfRef.__PVT__replay_timer))))));
    __VdfgRegularize_h6e95ff9d_0_81 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_80), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_80) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_135 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_134), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_134) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 5U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_82 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_81), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_81) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 3U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_136 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_135), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_135) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_83 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_82), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_82) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_137 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_136), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_136) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 3U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_84 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_83), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_83) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 1U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_138 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_137), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_137) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_85 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_84), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_84) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_139 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_138), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_138) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 1U)))
                                               ? 0x1021U
                                               : 0U)));
    __VdfgRegularize_h6e95ff9d_0_86 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_85), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_85) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_139), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_139) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
    __VdfgRegularize_h6e95ff9d_0_87 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_86), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_86) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000eU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_88 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_87), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_87) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000dU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_89 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_88), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_88) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000cU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_90 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_89), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_89) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000bU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_91 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_90), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_90) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 0x0000000aU)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_92 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_91), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_91) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 9U)))
                                              ? 0x1021U
                                              : 0U)));
    vlSelfRef.__PVT__transmit__DOT__crc_next = (0x0000ffffU 
                                                & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_92), 1U) 
                                                   ^ 
                                                   ((1U 
                                                     & (((IData)(__VdfgRegularize_h6e95ff9d_0_92) 
                                                         >> 0x0000000fU) 
                                                        ^ 
                                                        ((IData)(vlSelfRef.tx_pair_data) 
                                                         >> 8U)))
                                                     ? 0x1021U
                                                     : 0U)));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.__PVT__transmit__DOT__word_ok = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_valid) 
                                               & (((0x0000007fU 
                                                    & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U]) 
                                                   == (IData)(vlSelfRef.__PVT__transmit__DOT__frame_sequence)) 
                                                  & ((1U 
                                                      & (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U] 
                                                         >> 7U)) 
                                                     == 
                                                     (0U 
                                                      == (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)))));
    vlSelfRef.__PVT__frame_start = ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_request)) 
                                    & ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                       & (((IData)(vlSelfRef.__PVT__cell_ready) 
                                           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_valid)) 
                                          & (8U != (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)))));
    vlSelfRef.tx_ready = (((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_4) 
                           & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                              & ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                                 & (IData)(vlSelfRef.__PVT__transmit__DOT__word_ok)))) 
                          | ((~ ((IData)(vlSelfRef.__PVT__frame_busy) 
                                 | ((IData)(vlSelfRef.__PVT__session) 
                                    & (IData)(vlSelfRef.__PVT__head_wanted)))) 
                             & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_valid)));
    vlSelfRef.__PVT__registers__DOT__events = ((((IData)(vlSelfRef.__PVT__replay) 
                                                 << 5U) 
                                                | (((IData)(vlSelfRef.__PVT__full_drop) 
                                                    << 4U) 
                                                   | ((IData)(vlSelfRef.__PVT__sequence_drop) 
                                                      << 3U))) 
                                               | (((IData)(vlSelfRef.__PVT__crc_error) 
                                                   << 2U) 
                                                  | (((IData)(vlSelfRef.__PVT__frame_accepted) 
                                                      << 1U) 
                                                     | (IData)(vlSelfRef.__PVT__frame_start))));
}

VL_ATTR_COLD void Vtb_link_queue_link_framer___ctor_var_reset(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___ctor_var_reset\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    const uint64_t __VscopeHash = VL_MURMUR64_HASH(vlSelf->vlNamep);
    vlSelf->link_clk = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9156776495451328854ull);
    vlSelf->link_reset = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15349793728781762082ull);
    vlSelf->link_number = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 4515122345479297290ull);
    vlSelf->tx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 8897167512176713060ull);
    vlSelf->tx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 3977263747998380831ull);
    vlSelf->tx_pair_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15266081640854441095ull);
    vlSelf->rx_pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 787167665272011041ull);
    vlSelf->rx_pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 12721243123041158896ull);
    vlSelf->rx_pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 15283319288109205552ull);
    vlSelf->rx_pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4782664575226015430ull);
    vlSelf->link_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7346731515923154406ull);
    vlSelf->tx_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16539308436166203032ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tx_data, __VscopeHash, 14770307426006424685ull);
    vlSelf->tx_level = VL_SCOPED_RAND_RESET_I(5, __VscopeHash, 3083754815817588353ull);
    vlSelf->tx_flushing = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11370195054294235382ull);
    vlSelf->tx_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1719547800165390182ull);
    vlSelf->tx_hold = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18443595634124109441ull);
    vlSelf->pointer_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7590610449737874192ull);
    vlSelf->pointer_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 9241310792483437288ull);
    vlSelf->pointer_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 760194612492258906ull);
    vlSelf->framer_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 545407606474538712ull);
    vlSelf->rx_write_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12822336183425451350ull);
    vlSelf->rx_write_data = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 3666321920089452326ull);
    vlSelf->rx_write_commit = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9882679570959200301ull);
    vlSelf->rx_write_abort = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17442962670175266339ull);
    vlSelf->rx_write_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14829551820915642875ull);
    vlSelf->rx_write_free = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 14592536596949425698ull);
    vlSelf->rx_write_flushing = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10976278265517516842ull);
    vlSelf->xoff_sent = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11075556739040363817ull);
    vlSelf->xoff_received = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18081081833754380432ull);
    vlSelf->ack_ignored = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2774330140937914694ull);
    vlSelf->time_send_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3652524251394767804ull);
    VL_SCOPED_RAND_RESET_W(128, vlSelf->time_send_body, __VscopeHash, 11445028010915506444ull);
    vlSelf->time_receive_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 778168406893239189ull);
    VL_SCOPED_RAND_RESET_W(128, vlSelf->time_receive_body, __VscopeHash, 16612189539886278793ull);
    vlSelf->snapshot = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 229438222205084543ull);
    vlSelf->snapshot_clear = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3125322287379045704ull);
    vlSelf->reg_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4430225706042301878ull);
    vlSelf->reg_write = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12827810274228629793ull);
    vlSelf->reg_address = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 15166586774034532921ull);
    vlSelf->reg_write_data = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 15399464635855979381ull);
    vlSelf->reg_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16009074131464881989ull);
    vlSelf->reg_read_data = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 4281563281406744743ull);
    vlSelf->__PVT__reg_status = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 9843146260557645069ull);
    vlSelf->__PVT__session = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1117903709415574426ull);
    vlSelf->__PVT__session_start = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16383737420112689158ull);
    vlSelf->__PVT__down_count = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 3879982488363313219ull);
    vlSelf->__PVT__settle_count = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 2994110804172175248ull);
    vlSelf->__PVT__settled = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1298715043869306765ull);
    vlSelf->__PVT__header_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6274349024833355185ull);
    vlSelf->__PVT__header_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7616169616606455520ull);
    vlSelf->__PVT__header_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 16748295523420156275ull);
    vlSelf->__PVT__frame_accepted = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15784725534214515530ull);
    vlSelf->__PVT__crc_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17471124759698421702ull);
    vlSelf->__PVT__sequence_drop = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13878319071753268093ull);
    vlSelf->__PVT__full_drop = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15307312575438678098ull);
    vlSelf->__PVT__expected = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 4164618378789231082ull);
    vlSelf->__PVT__write_free = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 928444318743361116ull);
    vlSelf->__PVT__pending_words = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 4804515920187401416ull);
    vlSelf->__PVT__session_cells = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 8371633662513720725ull);
    vlSelf->__PVT__pending_then = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 2370916858977417308ull);
    vlSelf->__PVT__expected_then = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 25363073426930309ull);
    vlSelf->__PVT__expected_later = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 6753238162514556057ull);
    vlSelf->__PVT__expected_last = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 9871372600588130581ull);
    vlSelf->__PVT__session_then = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 15123346992235310971ull);
    vlSelf->__PVT__session_later = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 14383518189067446966ull);
    vlSelf->__PVT__fifo_cells = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 6548374120551636463ull);
    vlSelf->__PVT__unread_cells = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 16214523976328483309ull);
    vlSelf->__PVT__ack_out = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 12550573499287362162ull);
    vlSelf->__PVT__xoff_out = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13021064857264759746ull);
    vlSelf->__PVT__ack_wait = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 4092862612177430391ull);
    vlSelf->__PVT__xoff_below = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 358641497628639778ull);
    vlSelf->__PVT__next_sequence = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 4822329625168324582ull);
    vlSelf->__PVT__top = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 1104232379953873212ull);
    vlSelf->__PVT__acked = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 15336356270549733817ull);
    vlSelf->__PVT__xoff_in = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17830980694217505531ull);
    vlSelf->__PVT__replay_timer = VL_SCOPED_RAND_RESET_I(9, __VscopeHash, 5685352733782826927ull);
    vlSelf->__PVT__replay = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5455078229206399129ull);
    vlSelf->__PVT__frame_start = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10257969906964673985ull);
    vlSelf->__PVT__frame_busy = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7120194436200523808ull);
    vlSelf->__PVT__head_wanted = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15845246840077392057ull);
    vlSelf->__PVT__ack_seen = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14349211413486917607ull);
    vlSelf->__PVT__ack_seen_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9159437482928390287ull);
    vlSelf->__PVT__ack_seen_value = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 7810773002061286355ull);
    vlSelf->__PVT__ack_offset = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 3101801015080173631ull);
    vlSelf->__PVT__ack_in_window = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11248980860694204469ull);
    vlSelf->__PVT__ack_new = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 331305748059624402ull);
    vlSelf->__PVT__ack_passes_next = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2783343570926029915ull);
    vlSelf->__PVT__ack_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12192899697086737231ull);
    vlSelf->__PVT__ack_moves = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8067739275132045237ull);
    vlSelf->__PVT__ack_passes = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11430293972491989480ull);
    vlSelf->__PVT__replayed = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1845039719402177399ull);
    vlSelf->__PVT__cell_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14412908586528703793ull);
    vlSelf->__PVT__sync_pending = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13778939343950252029ull);
    vlSelf->__PVT__rewind_pending = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4364083847389171045ull);
    vlSelf->__PVT__reported_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 16898828079251156097ull);
    vlSelf->__PVT__flushed = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10862197879868397496ull);
    vlSelf->__VdfgRegularize_h270002ed_0_0 = 0;
    vlSelf->__PVT__receive__DOT__pair_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 163625151907429114ull);
    vlSelf->__PVT__receive__DOT__pair_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 18253777376376236961ull);
    vlSelf->__PVT__receive__DOT__pair_k = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 11355298935205268205ull);
    vlSelf->__PVT__receive__DOT__pair_error = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 207829854045717042ull);
    vlSelf->__PVT__receive__DOT__is_scf = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14915326896587706465ull);
    vlSelf->__PVT__receive__DOT__is_data = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10364115624551441309ull);
    vlSelf->__PVT__receive__DOT__state = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 18425238761235378919ull);
    vlSelf->__PVT__receive__DOT__index = VL_SCOPED_RAND_RESET_I(6, __VscopeHash, 189461924613751208ull);
    vlSelf->__PVT__receive__DOT__crc = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 14674609137357370223ull);
    vlSelf->__PVT__receive__DOT__crc_next = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 17743568721748628103ull);
    vlSelf->__PVT__receive__DOT__crc_second = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5386323474586724232ull);
    vlSelf->__PVT__receive__DOT__accepting = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17237438108041899941ull);
    vlSelf->__PVT__receive__DOT__sequence_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5105616685381910551ull);
    vlSelf->__PVT__receive__DOT__frame_ack = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 13712497801424746136ull);
    vlSelf->__PVT__receive__DOT__frame_xoff = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6812055665376242679ull);
    VL_SCOPED_RAND_RESET_W(144, vlSelf->__PVT__receive__DOT__pairs, __VscopeHash, 6708930796663476457ull);
    vlSelf->__PVT__receive__DOT__frame_cut = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1546260258545307360ull);
    vlSelf->receive__DOT____VdfgRegularize_h6631b8f3_0_1 = 0;
    vlSelf->__PVT__transmit__DOT__phase = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 10564303621638370343ull);
    vlSelf->__PVT__transmit__DOT__advance = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16882522122550426182ull);
    vlSelf->__PVT__transmit__DOT__pair_in_word = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 14612256999617213793ull);
    vlSelf->__PVT__transmit__DOT__word_number = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 13794543054321530681ull);
    vlSelf->__PVT__transmit__DOT__frames_since_idle = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 16409734739154998307ull);
    vlSelf->__PVT__transmit__DOT__frame_sequence = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 289531098131777244ull);
    vlSelf->__PVT__transmit__DOT__broken = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9520315976327060570ull);
    vlSelf->__PVT__transmit__DOT__crc = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 10001732580263453809ull);
    vlSelf->__PVT__transmit__DOT__crc_next = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 8941946319648529647ull);
    vlSelf->__PVT__transmit__DOT__crc_pending = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2060083155075553013ull);
    VL_SCOPED_RAND_RESET_W(128, vlSelf->__PVT__transmit__DOT__body, __VscopeHash, 12176760785219753116ull);
    vlSelf->__PVT__transmit__DOT__time_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16668413445011013599ull);
    vlSelf->__PVT__transmit__DOT__time_request = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15288095589690384838ull);
    vlSelf->__PVT__transmit__DOT__time_start = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12930973388601478306ull);
    vlSelf->__PVT__transmit__DOT__word_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2427592334793973236ull);
    vlSelf->__PVT__transmit__DOT__decide = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6270834717650788594ull);
    vlSelf->transmit__DOT____VdfgRegularize_h5930731e_0_1 = 0;
    vlSelf->transmit__DOT____VdfgRegularize_h5930731e_0_2 = 0;
    vlSelf->transmit__DOT____VdfgRegularize_h5930731e_0_4 = 0;
    vlSelf->registers__DOT____Vlvbound_hc5308843__1 = 0;
    vlSelf->registers__DOT____Vlvbound_hc5308843__0 = 0;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        vlSelf->__PVT__registers__DOT__bank[__Vi0] = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 12520461265221944990ull);
    }
    vlSelf->__PVT__registers__DOT__bank_read_data = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 10370468307838557159ull);
    vlSelf->__PVT__registers__DOT__bank_write = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4278293437204568554ull);
    vlSelf->__PVT__registers__DOT__bank_write_address = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 14505468824916065081ull);
    vlSelf->__PVT__registers__DOT__value = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 16879808950258186298ull);
    vlSelf->__PVT__registers__DOT__amount = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 3848134131678155360ull);
    vlSelf->__PVT__registers__DOT__hit = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13671259017418745304ull);
    vlSelf->__PVT__registers__DOT__reading = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 434703923531554740ull);
    vlSelf->__PVT__registers__DOT__mode = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 17824036124551748641ull);
    vlSelf->__PVT__registers__DOT__step = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 11266321380781100624ull);
    vlSelf->__PVT__registers__DOT__clear_waiting = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11379691831656806651ull);
    vlSelf->__PVT__registers__DOT__settle = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15408340900545362808ull);
    vlSelf->__PVT__registers__DOT__visit = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8696879337516218038ull);
    vlSelf->__PVT__registers__DOT__visit_last = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 257846796642551638ull);
    vlSelf->__PVT__registers__DOT__consume = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10262212730170663237ull);
    vlSelf->__PVT__registers__DOT__events = VL_SCOPED_RAND_RESET_I(6, __VscopeHash, 2336633081017503466ull);
    for (int __Vi0 = 0; __Vi0 < 6; ++__Vi0) {
        vlSelf->__PVT__registers__DOT__pending[__Vi0] = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 8942151488114407446ull);
    }
    vlSelf->__Vdly__session = 0;
    vlSelf->__Vdly__down_count = 0;
    vlSelf->__Vdly__settle_count = 0;
    vlSelf->__Vdly__pending_words = 0;
    vlSelf->__Vdly__expected = 0;
    vlSelf->__Vdly__session_cells = 0;
    vlSelf->__Vdly__ack_out = 0;
    vlSelf->__Vdly__xoff_out = 0;
    vlSelf->__Vdly__ack_wait = 0;
    vlSelf->__Vdly__ack_seen = 0;
    vlSelf->__Vdly__replayed = 0;
    vlSelf->__Vdly__next_sequence = 0;
    vlSelf->__Vdly__top = 0;
    vlSelf->__Vdly__replay_timer = 0;
    vlSelf->__Vdly__acked = 0;
    vlSelf->__Vdly__xoff_in = 0;
    vlSelf->__Vdly__cell_ready = 0;
    vlSelf->__Vdly__sync_pending = 0;
    vlSelf->__Vdly__rewind_pending = 0;
    vlSelf->__Vdly__reported_ack = 0;
    vlSelf->__Vdly__flushed = 0;
    vlSelf->__Vdly__receive__DOT__pair_valid = 0;
    vlSelf->__Vdly__receive__DOT__state = 0;
    vlSelf->__Vdly__receive__DOT__index = 0;
    vlSelf->__Vdly__receive__DOT__crc = 0;
    vlSelf->__Vdly__receive__DOT__crc_second = 0;
    vlSelf->__Vdly__receive__DOT__accepting = 0;
    vlSelf->__Vdly__receive__DOT__sequence_ok = 0;
    vlSelf->__Vdly__receive__DOT__frame_ack = 0;
    vlSelf->__Vdly__receive__DOT__frame_xoff = 0;
    vlSelf->__Vdly__rx_write_valid = 0;
    vlSelf->__Vdly__rx_write_commit = 0;
    vlSelf->__Vdly__rx_write_abort = 0;
    vlSelf->__Vdly__header_valid = 0;
    vlSelf->__Vdly__header_xoff = 0;
    vlSelf->__Vdly__header_ack = 0;
    vlSelf->__Vdly__frame_accepted = 0;
    vlSelf->__Vdly__crc_error = 0;
    vlSelf->__Vdly__sequence_drop = 0;
    vlSelf->__Vdly__full_drop = 0;
    vlSelf->__Vdly__time_receive_valid = 0;
    vlSelf->__Vdly__transmit__DOT__time_done = 0;
    vlSelf->__Vdly__transmit__DOT__advance = 0;
    vlSelf->__Vdly__transmit__DOT__phase = 0;
    vlSelf->__Vdly__transmit__DOT__pair_in_word = 0;
    vlSelf->__Vdly__transmit__DOT__word_number = 0;
    vlSelf->__Vdly__transmit__DOT__frames_since_idle = 0;
    vlSelf->__Vdly__transmit__DOT__frame_sequence = 0;
    vlSelf->__Vdly__transmit__DOT__broken = 0;
    vlSelf->__Vdly__transmit__DOT__crc_pending = 0;
    vlSelf->__Vdly__transmit__DOT__crc = 0;
    vlSelf->__Vdly__tx_pair_data = 0;
    vlSelf->__Vdly__tx_pair_k = 0;
    vlSelf->__Vdly__registers__DOT__mode = 0;
    vlSelf->__Vdly__registers__DOT__step = 0;
    vlSelf->__Vdly__registers__DOT__clear_waiting = 0;
    vlSelf->__Vdly__registers__DOT__settle = 0;
    vlSelf->__Vdly__registers__DOT__bank_write = 0;
    vlSelf->__Vdly__reg_done = 0;
    vlSelf->__Vdly__write_free = 0;
    vlSelf->__Vdly__pending_then = 0;
    vlSelf->__Vdly__expected_then = 0;
    vlSelf->__Vdly__expected_last = 0;
    vlSelf->__Vdly__session_then = 0;
    vlSelf->__Vdly__fifo_cells = 0;
    vlSelf->__Vdly__expected_later = 0;
    vlSelf->__Vdly__session_later = 0;
    vlSelf->__Vdly__unread_cells = 0;
    vlSelf->__Vdly__ack_seen_xoff = 0;
    vlSelf->__Vdly__ack_seen_value = 0;
    vlSelf->__Vdly__ack_passes_next = 0;
    vlSelf->__Vdly__ack_in_window = 0;
    vlSelf->__Vdly__ack_new = 0;
    vlSelf->__Vdly__receive__DOT__pair_data = 0;
    vlSelf->__Vdly__receive__DOT__pair_k = 0;
    vlSelf->__Vdly__receive__DOT__pair_error = 0;
    VL_ZERO_RESET_W(144, vlSelf->__Vdly__receive__DOT__pairs);
    vlSelf->__Vdly__rx_write_data = 0;
    VL_ZERO_RESET_W(128, vlSelf->__Vdly__transmit__DOT__body);
    vlSelf->__Vdly__registers__DOT__bank_write_address = 0;
    vlSelf->__Vdly__registers__DOT__amount = 0;
    vlSelf->__Vdly__registers__DOT__value = 0;
    vlSelf->__Vdly__reg_read_data = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v0 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v6 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v6 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v7 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v7 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v8 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v8 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v9 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v9 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v10 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v10 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v11 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v11 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v12 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v12 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v13 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v13 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v14 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v14 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v15 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v15 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v16 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v16 = 0;
    vlSelf->__VdlyVal__registers__DOT__pending__v17 = 0;
    vlSelf->__VdlySet__registers__DOT__pending__v17 = 0;
    vlSelf->__VdlyVal__registers__DOT__bank__v0 = 0;
    vlSelf->__VdlyDim0__registers__DOT__bank__v0 = 0;
    vlSelf->__VdlySet__registers__DOT__bank__v0 = 0;
}
