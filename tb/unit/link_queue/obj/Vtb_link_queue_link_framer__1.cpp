// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__19(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_data = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__20(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_valid = ((~ 
                                                   ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                                    >> 2U)) 
                                                  & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid) 
                                                     & (IData)(vlSelfRef.__PVT__session)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__22(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__transmit__DOT__phase = 1U;
        vlSelfRef.__Vdly__transmit__DOT__pair_in_word = 0U;
        vlSelfRef.__Vdly__transmit__DOT__word_number = 0U;
        vlSelfRef.__Vdly__transmit__DOT__frames_since_idle = 0U;
        vlSelfRef.__Vdly__transmit__DOT__frame_sequence = 0U;
        vlSelfRef.__Vdly__transmit__DOT__broken = 0U;
        vlSelfRef.__Vdly__transmit__DOT__crc_pending = 0U;
        vlSelfRef.__Vdly__transmit__DOT__crc = 0xffffU;
        vlSelfRef.__Vdly__tx_pair_data = 0xbcbcU;
        vlSelfRef.__Vdly__tx_pair_k = 3U;
    } else {
        vlSelfRef.__Vdly__transmit__DOT__crc_pending = 0U;
        if (vlSelfRef.__PVT__transmit__DOT__crc_pending) {
            vlSelfRef.__Vdly__transmit__DOT__crc = vlSelfRef.__PVT__transmit__DOT__crc_next;
        }
        if (vlSelfRef.__PVT__session) {
            if (vlSelfRef.__PVT__transmit__DOT__advance) {
                if ((4U & (IData)(vlSelfRef.__PVT__transmit__DOT__phase))) {
                    if ((2U & (IData)(vlSelfRef.__PVT__transmit__DOT__phase))) {
                        if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                            vlSelfRef.__Vdly__transmit__DOT__phase = 4U;
                            vlSelfRef.__Vdly__transmit__DOT__pair_in_word = 0U;
                            vlSelfRef.__Vdly__transmit__DOT__word_number = 0U;
                            vlSelfRef.__Vdly__transmit__DOT__broken = 0U;
                            vlSelfRef.__Vdly__transmit__DOT__crc = 0xffffU;
                            vlSelfRef.__Vdly__tx_pair_data = 0xf7f7U;
                            vlSelfRef.__Vdly__tx_pair_k = 3U;
                        } else if (vlSelfRef.__PVT__frame_start) {
                            vlSelfRef.__Vdly__transmit__DOT__frames_since_idle 
                                = (0x0000000fU & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)));
                            vlSelfRef.__Vdly__transmit__DOT__phase = 2U;
                            vlSelfRef.__Vdly__transmit__DOT__frame_sequence 
                                = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U]);
                            vlSelfRef.__Vdly__transmit__DOT__broken = 0U;
                            vlSelfRef.__Vdly__transmit__DOT__crc = 0xffffU;
                            vlSelfRef.__Vdly__tx_pair_data = 0xfbfbU;
                            vlSelfRef.__Vdly__tx_pair_k = 3U;
                        } else {
                            vlSelfRef.__Vdly__transmit__DOT__phase = 1U;
                            vlSelfRef.__Vdly__transmit__DOT__frames_since_idle = 0U;
                            vlSelfRef.__Vdly__tx_pair_data = 0xbcbcU;
                            vlSelfRef.__Vdly__tx_pair_k = 3U;
                        }
                    } else if ((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__phase))) {
                        vlSelfRef.__Vdly__transmit__DOT__phase = 0U;
                        vlSelfRef.__Vdly__tx_pair_data 
                            = (0x0000ffffU & ((IData)(vlSelfRef.__PVT__transmit__DOT__broken)
                                               ? (~ 
                                                  ((0x0000ff00U 
                                                    & ((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                       << 8U)) 
                                                   | (0x000000ffU 
                                                      & ((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                         >> 8U))))
                                               : ((0x0000ff00U 
                                                   & ((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                      << 8U)) 
                                                  | (0x000000ffU 
                                                     & ((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                        >> 8U)))));
                    } else {
                        vlSelfRef.__Vdly__transmit__DOT__pair_in_word 
                            = (3U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)));
                        vlSelfRef.__Vdly__transmit__DOT__crc_pending = 1U;
                        vlSelfRef.__Vdly__tx_pair_data 
                            = ((0x0000ff00U & ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2) 
                                               << 8U)) 
                               | (0x000000ffU & (IData)(
                                                        (vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
                                                         >> 8U))));
                        vlSelfRef.__Vdly__tx_pair_k = 0U;
                        if ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word))) {
                            vlSelfRef.__Vdly__transmit__DOT__word_number 
                                = (7U & ((IData)(1U) 
                                         + (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)));
                            if ((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))) {
                                vlSelfRef.__Vdly__transmit__DOT__phase = 5U;
                            }
                        }
                    }
                } else if ((2U & (IData)(vlSelfRef.__PVT__transmit__DOT__phase))) {
                    if ((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__phase))) {
                        vlSelfRef.__Vdly__transmit__DOT__pair_in_word 
                            = (3U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)));
                        vlSelfRef.__Vdly__transmit__DOT__crc_pending = 1U;
                        vlSelfRef.__Vdly__tx_pair_data 
                            = ((0x0000ff00U & ((IData)(vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1) 
                                               << 8U)) 
                               | (0x000000ffU & (IData)(
                                                        (vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
                                                         >> 8U))));
                        if ((1U & (~ (IData)(vlSelfRef.__PVT__transmit__DOT__word_ok)))) {
                            vlSelfRef.__Vdly__transmit__DOT__broken = 1U;
                        }
                        if ((3U == (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word))) {
                            vlSelfRef.__Vdly__transmit__DOT__word_number 
                                = (7U & ((IData)(1U) 
                                         + (IData)(vlSelfRef.__PVT__transmit__DOT__word_number)));
                            if ((7U == (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))) {
                                vlSelfRef.__Vdly__transmit__DOT__phase = 5U;
                            }
                        }
                    } else {
                        vlSelfRef.__Vdly__transmit__DOT__phase = 3U;
                        vlSelfRef.__Vdly__transmit__DOT__pair_in_word = 0U;
                        vlSelfRef.__Vdly__transmit__DOT__word_number = 0U;
                        vlSelfRef.__Vdly__transmit__DOT__crc_pending = 1U;
                        vlSelfRef.__Vdly__tx_pair_data 
                            = (((IData)(vlSelfRef.__PVT__xoff_out) 
                                << 0x0000000fU) | (
                                                   ((IData)(vlSelfRef.__PVT__ack_out) 
                                                    << 8U) 
                                                   | (IData)(vlSelfRef.__PVT__transmit__DOT__frame_sequence)));
                        vlSelfRef.__Vdly__tx_pair_k = 0U;
                    }
                } else if ((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__phase))) {
                    vlSelfRef.__Vdly__transmit__DOT__phase = 0U;
                    vlSelfRef.__Vdly__tx_pair_data 
                        = ((0x0000ff00U & ((~ (((IData)(vlSelfRef.__PVT__xoff_out) 
                                                << 7U) 
                                               | (IData)(vlSelfRef.__PVT__ack_out))) 
                                           << 8U)) 
                           | (((IData)(vlSelfRef.__PVT__xoff_out) 
                               << 7U) | (IData)(vlSelfRef.__PVT__ack_out)));
                    vlSelfRef.__Vdly__tx_pair_k = 0U;
                } else if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                    vlSelfRef.__Vdly__transmit__DOT__phase = 4U;
                    vlSelfRef.__Vdly__transmit__DOT__pair_in_word = 0U;
                    vlSelfRef.__Vdly__transmit__DOT__word_number = 0U;
                    vlSelfRef.__Vdly__transmit__DOT__broken = 0U;
                    vlSelfRef.__Vdly__transmit__DOT__crc = 0xffffU;
                    vlSelfRef.__Vdly__tx_pair_data = 0xf7f7U;
                    vlSelfRef.__Vdly__tx_pair_k = 3U;
                } else if (vlSelfRef.__PVT__frame_start) {
                    vlSelfRef.__Vdly__transmit__DOT__frames_since_idle 
                        = (0x0000000fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__transmit__DOT__frames_since_idle)));
                    vlSelfRef.__Vdly__transmit__DOT__phase = 2U;
                    vlSelfRef.__Vdly__transmit__DOT__frame_sequence 
                        = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U]);
                    vlSelfRef.__Vdly__transmit__DOT__broken = 0U;
                    vlSelfRef.__Vdly__transmit__DOT__crc = 0xffffU;
                    vlSelfRef.__Vdly__tx_pair_data = 0xfbfbU;
                    vlSelfRef.__Vdly__tx_pair_k = 3U;
                } else {
                    vlSelfRef.__Vdly__transmit__DOT__phase = 1U;
                    vlSelfRef.__Vdly__transmit__DOT__frames_since_idle = 0U;
                    vlSelfRef.__Vdly__tx_pair_data = 0xbcbcU;
                    vlSelfRef.__Vdly__tx_pair_k = 3U;
                }
            }
        } else {
            vlSelfRef.__Vdly__transmit__DOT__phase = 1U;
            vlSelfRef.__Vdly__transmit__DOT__frames_since_idle = 0U;
            vlSelfRef.__Vdly__tx_pair_data = 0xbcbcU;
            vlSelfRef.__Vdly__tx_pair_k = 3U;
        }
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__24(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__transmit__DOT__advance = ((~ 
                                                 ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                                  >> 2U)) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take));
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__ack_out = 0U;
        vlSelfRef.__Vdly__xoff_out = 0U;
        vlSelfRef.__Vdly__ack_wait = 4U;
    } else if (vlSelfRef.__PVT__session) {
        if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
            vlSelfRef.__Vdly__ack_wait = 4U;
        } else if ((0U != (IData)(vlSelfRef.__PVT__ack_wait))) {
            vlSelfRef.__Vdly__ack_wait = (7U & ((IData)(vlSelfRef.__PVT__ack_wait) 
                                                - (IData)(1U)));
        } else {
            vlSelfRef.__Vdly__ack_out = (0x0000007fU 
                                         & ((IData)(vlSelfRef.__PVT__expected_last) 
                                            - (IData)(vlSelfRef.__PVT__unread_cells)));
            if ((IData)((((IData)(vlSelfRef.__PVT__fifo_cells) 
                          >> 6U) | (0x30U == (0x30U 
                                              & (IData)(vlSelfRef.__PVT__fifo_cells)))))) {
                vlSelfRef.__Vdly__xoff_out = 1U;
            } else if (vlSelfRef.__PVT__xoff_below) {
                vlSelfRef.__Vdly__xoff_out = 0U;
            }
        }
    } else {
        vlSelfRef.__Vdly__ack_out = 0U;
        vlSelfRef.__Vdly__xoff_out = 0U;
        vlSelfRef.__Vdly__ack_wait = 4U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__28(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__session = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up) {
        if (vlSelfRef.__PVT__session_start) {
            vlSelfRef.__Vdly__session = 1U;
        }
    } else {
        vlSelfRef.__Vdly__session = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__32(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__32\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_then = vlSelfRef.__PVT__expected;
    vlSelfRef.__Vdly__session_then = vlSelfRef.__PVT__session_cells;
    vlSelfRef.__Vdly__pending_then = vlSelfRef.__PVT__pending_words;
    vlSelfRef.__Vdly__write_free = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))
                                     ? (0x000003ffU 
                                        & ((IData)(0x0200U) 
                                           - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_used)))
                                     : 0U);
}

extern const VlUnpacked<CData/*0:0*/, 128> Vtb_link_queue__ConstPool__TABLE_h827c2f53_0;

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*6:0*/ __Vtableidx6;
    __Vtableidx6 = 0;
    // Body
    vlSelfRef.__PVT__write_free = vlSelfRef.__Vdly__write_free;
    vlSelfRef.__PVT__pending_then = vlSelfRef.__Vdly__pending_then;
    vlSelfRef.__PVT__expected_then = vlSelfRef.__Vdly__expected_then;
    vlSelfRef.__PVT__expected_last = vlSelfRef.__Vdly__expected_last;
    vlSelfRef.__PVT__session_then = vlSelfRef.__Vdly__session_then;
    vlSelfRef.__PVT__expected_later = vlSelfRef.__Vdly__expected_later;
    vlSelfRef.__PVT__session_later = vlSelfRef.__Vdly__session_later;
    vlSelfRef.__PVT__unread_cells = vlSelfRef.__Vdly__unread_cells;
    vlSelfRef.__PVT__ack_seen_xoff = vlSelfRef.__Vdly__ack_seen_xoff;
    vlSelfRef.__PVT__ack_seen_value = vlSelfRef.__Vdly__ack_seen_value;
    vlSelfRef.__PVT__receive__DOT__pairs[0U] = vlSelfRef.__Vdly__receive__DOT__pairs[0U];
    vlSelfRef.__PVT__receive__DOT__pairs[1U] = vlSelfRef.__Vdly__receive__DOT__pairs[1U];
    vlSelfRef.__PVT__receive__DOT__pairs[2U] = vlSelfRef.__Vdly__receive__DOT__pairs[2U];
    vlSelfRef.__PVT__receive__DOT__pairs[3U] = vlSelfRef.__Vdly__receive__DOT__pairs[3U];
    vlSelfRef.__PVT__receive__DOT__pairs[4U] = vlSelfRef.__Vdly__receive__DOT__pairs[4U];
    vlSelfRef.rx_write_data = vlSelfRef.__Vdly__rx_write_data;
    vlSelfRef.__PVT__registers__DOT__bank_write_address 
        = vlSelfRef.__Vdly__registers__DOT__bank_write_address;
    vlSelfRef.__PVT__registers__DOT__amount = vlSelfRef.__Vdly__registers__DOT__amount;
    vlSelfRef.__PVT__registers__DOT__value = vlSelfRef.__Vdly__registers__DOT__value;
    vlSelfRef.__PVT__transmit__DOT__body[0U] = vlSelfRef.__Vdly__transmit__DOT__body[0U];
    vlSelfRef.__PVT__transmit__DOT__body[1U] = vlSelfRef.__Vdly__transmit__DOT__body[1U];
    vlSelfRef.__PVT__transmit__DOT__body[2U] = vlSelfRef.__Vdly__transmit__DOT__body[2U];
    vlSelfRef.__PVT__transmit__DOT__body[3U] = vlSelfRef.__Vdly__transmit__DOT__body[3U];
    vlSelfRef.__PVT__fifo_cells = vlSelfRef.__Vdly__fifo_cells;
    vlSelfRef.__PVT__ack_passes_next = vlSelfRef.__Vdly__ack_passes_next;
    if (vlSelfRef.__VdlySet__registers__DOT__bank__v0) {
        vlSelfRef.__PVT__registers__DOT__bank[vlSelfRef.__VdlyDim0__registers__DOT__bank__v0] 
            = vlSelfRef.__VdlyVal__registers__DOT__bank__v0;
    }
    vlSelfRef.reg_read_data = vlSelfRef.__Vdly__reg_read_data;
    vlSelfRef.__PVT__receive__DOT__pair_k = vlSelfRef.__Vdly__receive__DOT__pair_k;
    vlSelfRef.__PVT__receive__DOT__pair_error = vlSelfRef.__Vdly__receive__DOT__pair_error;
    vlSelfRef.__PVT__ack_new = vlSelfRef.__Vdly__ack_new;
    vlSelfRef.__PVT__ack_in_window = vlSelfRef.__Vdly__ack_in_window;
    vlSelfRef.__PVT__receive__DOT__pair_data = vlSelfRef.__Vdly__receive__DOT__pair_data;
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_room));
    __Vtableidx6 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx6];
    vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1 
        = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
           & (3U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_data = ((~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_error)) 
                                              & (0U 
                                                 == (IData)(vlSelfRef.__PVT__receive__DOT__pair_k)));
    vlSelfRef.__PVT__receive__DOT__is_scf = ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                                             & (0xfbfbU 
                                                == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
}

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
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
    // Body
    vlSelfRef.__PVT__pending_words = vlSelfRef.__Vdly__pending_words;
    vlSelfRef.__PVT__expected = vlSelfRef.__Vdly__expected;
    vlSelfRef.__PVT__session_cells = vlSelfRef.__Vdly__session_cells;
    vlSelfRef.__PVT__ack_out = vlSelfRef.__Vdly__ack_out;
    vlSelfRef.__PVT__xoff_out = vlSelfRef.__Vdly__xoff_out;
    vlSelfRef.__PVT__ack_wait = vlSelfRef.__Vdly__ack_wait;
    vlSelfRef.__PVT__flushed = vlSelfRef.__Vdly__flushed;
    vlSelfRef.__PVT__receive__DOT__index = vlSelfRef.__Vdly__receive__DOT__index;
    vlSelfRef.__PVT__receive__DOT__accepting = vlSelfRef.__Vdly__receive__DOT__accepting;
    vlSelfRef.__PVT__receive__DOT__sequence_ok = vlSelfRef.__Vdly__receive__DOT__sequence_ok;
    vlSelfRef.__PVT__receive__DOT__frame_ack = vlSelfRef.__Vdly__receive__DOT__frame_ack;
    vlSelfRef.__PVT__receive__DOT__frame_xoff = vlSelfRef.__Vdly__receive__DOT__frame_xoff;
    vlSelfRef.__PVT__header_valid = vlSelfRef.__Vdly__header_valid;
    vlSelfRef.__PVT__header_xoff = vlSelfRef.__Vdly__header_xoff;
    vlSelfRef.time_receive_valid = vlSelfRef.__Vdly__time_receive_valid;
    vlSelfRef.__PVT__transmit__DOT__broken = vlSelfRef.__Vdly__transmit__DOT__broken;
    vlSelfRef.__PVT__transmit__DOT__crc_pending = vlSelfRef.__Vdly__transmit__DOT__crc_pending;
    vlSelfRef.tx_pair_k = vlSelfRef.__Vdly__tx_pair_k;
    vlSelfRef.__PVT__registers__DOT__clear_waiting 
        = vlSelfRef.__Vdly__registers__DOT__clear_waiting;
    vlSelfRef.__PVT__registers__DOT__bank_write = vlSelfRef.__Vdly__registers__DOT__bank_write;
    vlSelfRef.reg_done = vlSelfRef.__Vdly__reg_done;
    vlSelfRef.__PVT__header_ack = vlSelfRef.__Vdly__header_ack;
    vlSelfRef.__PVT__down_count = vlSelfRef.__Vdly__down_count;
    vlSelfRef.__PVT__receive__DOT__pair_valid = vlSelfRef.__Vdly__receive__DOT__pair_valid;
    vlSelfRef.__PVT__receive__DOT__state = vlSelfRef.__Vdly__receive__DOT__state;
    vlSelfRef.__PVT__replayed = vlSelfRef.__Vdly__replayed;
    vlSelfRef.__PVT__frame_accepted = vlSelfRef.__Vdly__frame_accepted;
    vlSelfRef.__PVT__crc_error = vlSelfRef.__Vdly__crc_error;
    vlSelfRef.__PVT__sequence_drop = vlSelfRef.__Vdly__sequence_drop;
    vlSelfRef.__PVT__full_drop = vlSelfRef.__Vdly__full_drop;
    vlSelfRef.__PVT__registers__DOT__mode = vlSelfRef.__Vdly__registers__DOT__mode;
    vlSelfRef.__PVT__registers__DOT__settle = vlSelfRef.__Vdly__registers__DOT__settle;
    vlSelfRef.rx_write_commit = vlSelfRef.__Vdly__rx_write_commit;
    vlSelfRef.rx_write_abort = vlSelfRef.__Vdly__rx_write_abort;
    vlSelfRef.__PVT__registers__DOT__step = vlSelfRef.__Vdly__registers__DOT__step;
    vlSelfRef.rx_write_valid = vlSelfRef.__Vdly__rx_write_valid;
    vlSelfRef.__PVT__cell_ready = vlSelfRef.__Vdly__cell_ready;
    vlSelfRef.__PVT__transmit__DOT__frames_since_idle 
        = vlSelfRef.__Vdly__transmit__DOT__frames_since_idle;
    vlSelfRef.__PVT__replay_timer = vlSelfRef.__Vdly__replay_timer;
    vlSelfRef.__PVT__xoff_in = vlSelfRef.__Vdly__xoff_in;
    vlSelfRef.__PVT__reported_ack = vlSelfRef.__Vdly__reported_ack;
    vlSelfRef.__PVT__settle_count = vlSelfRef.__Vdly__settle_count;
    vlSelfRef.__PVT__top = vlSelfRef.__Vdly__top;
    vlSelfRef.__PVT__sync_pending = vlSelfRef.__Vdly__sync_pending;
    vlSelfRef.__PVT__rewind_pending = vlSelfRef.__Vdly__rewind_pending;
    vlSelfRef.__PVT__transmit__DOT__time_done = vlSelfRef.__Vdly__transmit__DOT__time_done;
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v0) {
        vlSelfRef.__PVT__registers__DOT__pending[0U] = 0U;
        vlSelfRef.__PVT__registers__DOT__pending[1U] = 0U;
        vlSelfRef.__PVT__registers__DOT__pending[2U] = 0U;
        vlSelfRef.__PVT__registers__DOT__pending[3U] = 0U;
        vlSelfRef.__PVT__registers__DOT__pending[4U] = 0U;
        vlSelfRef.__PVT__registers__DOT__pending[5U] = 0U;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v6) {
        vlSelfRef.__PVT__registers__DOT__pending[0U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v6;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v7) {
        vlSelfRef.__PVT__registers__DOT__pending[0U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v7;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v8) {
        vlSelfRef.__PVT__registers__DOT__pending[1U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v8;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v9) {
        vlSelfRef.__PVT__registers__DOT__pending[1U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v9;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v10) {
        vlSelfRef.__PVT__registers__DOT__pending[2U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v10;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v11) {
        vlSelfRef.__PVT__registers__DOT__pending[2U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v11;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v12) {
        vlSelfRef.__PVT__registers__DOT__pending[3U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v12;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v13) {
        vlSelfRef.__PVT__registers__DOT__pending[3U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v13;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v14) {
        vlSelfRef.__PVT__registers__DOT__pending[4U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v14;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v15) {
        vlSelfRef.__PVT__registers__DOT__pending[4U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v15;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v16) {
        vlSelfRef.__PVT__registers__DOT__pending[5U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v16;
    }
    if (vlSelfRef.__VdlySet__registers__DOT__pending__v17) {
        vlSelfRef.__PVT__registers__DOT__pending[5U] 
            = vlSelfRef.__VdlyVal__registers__DOT__pending__v17;
    }
    vlSelfRef.__PVT__next_sequence = vlSelfRef.__Vdly__next_sequence;
    vlSelfRef.__PVT__transmit__DOT__frame_sequence 
        = vlSelfRef.__Vdly__transmit__DOT__frame_sequence;
    vlSelfRef.__PVT__transmit__DOT__pair_in_word = vlSelfRef.__Vdly__transmit__DOT__pair_in_word;
    vlSelfRef.__PVT__receive__DOT__crc = vlSelfRef.__Vdly__receive__DOT__crc;
    vlSelfRef.__PVT__transmit__DOT__word_number = vlSelfRef.__Vdly__transmit__DOT__word_number;
    vlSelfRef.__PVT__ack_seen = vlSelfRef.__Vdly__ack_seen;
    vlSelfRef.__PVT__acked = vlSelfRef.__Vdly__acked;
    vlSelfRef.__PVT__transmit__DOT__advance = vlSelfRef.__Vdly__transmit__DOT__advance;
    vlSelfRef.__PVT__transmit__DOT__crc = vlSelfRef.__Vdly__transmit__DOT__crc;
    vlSelfRef.__PVT__transmit__DOT__phase = vlSelfRef.__Vdly__transmit__DOT__phase;
    vlSelfRef.__PVT__session = vlSelfRef.__Vdly__session;
    vlSelfRef.__PVT__receive__DOT__crc_second = vlSelfRef.__Vdly__receive__DOT__crc_second;
    vlSelfRef.tx_pair_data = vlSelfRef.__Vdly__tx_pair_data;
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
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
    vlSelfRef.__PVT__settled = (0x0fU == (IData)(vlSelfRef.__PVT__settle_count));
    vlSelfRef.__PVT__ack_offset = (0x0000007fU & ((IData)(vlSelfRef.__PVT__header_ack) 
                                                  - (IData)(vlSelfRef.__PVT__acked)));
    vlSelfRef.__PVT__frame_busy = ((2U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)) 
                                   | (3U == (IData)(vlSelfRef.__PVT__transmit__DOT__phase)));
    vlSelfRef.pointer_data = ((IData)(vlSelfRef.__PVT__acked) 
                              << 7U);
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
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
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
    __VdfgRegularize_h6e95ff9d_0_80 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_79), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_79) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_81 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_80), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_80) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_83 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_82), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_82) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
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
    __VdfgRegularize_h6e95ff9d_0_85 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_84), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_84) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_86 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_85), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_85) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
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

void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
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
    vlSelfRef.__PVT__receive__DOT__frame_cut = ((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
                                                & ((~ (IData)(vlSelfRef.__PVT__receive__DOT__is_data)) 
                                                   & ((2U 
                                                       == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                                                      | (3U 
                                                         == (IData)(vlSelfRef.__PVT__receive__DOT__state)))));
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__transmit__DOT__time_request = 
        ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__time_done)) 
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid));
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.tx_data[0U]))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_2 
        = (((1U & (IData)(vlSelfRef.__PVT__transmit__DOT__word_number))
             ? (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[1U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[0U])))
             : (((QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[3U])) 
                 << 0x00000020U) | (QData)((IData)(vlSelfRef.__PVT__transmit__DOT__body[2U])))) 
           >> (0x00000030U & ((~ (IData)(vlSelfRef.__PVT__transmit__DOT__pair_in_word)) 
                              << 4U)));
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
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up) 
                                      & ((~ (IData)(vlSelfRef.__PVT__session)) 
                                         & (0x40U == (IData)(vlSelfRef.__PVT__down_count))));
    receive__DOT____Vcellinp__frame_crc__stream = (0x000000ffU 
                                                   & ((IData)(vlSelfRef.__PVT__receive__DOT__crc_second)
                                                       ? 
                                                      ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                       >> 8U)
                                                       : (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)));
    vlSelfRef.__PVT__ack_valid = ((IData)(vlSelfRef.__VdfgRegularize_h270002ed_0_0) 
                                  & (IData)(vlSelfRef.__PVT__ack_in_window));
    vlSelfRef.__PVT__transmit__DOT__time_start = ((IData)(vlSelfRef.__PVT__transmit__DOT__decide) 
                                                  & (IData)(vlSelfRef.__PVT__transmit__DOT__time_request));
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
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    __VdfgRegularize_h6e95ff9d_0_134 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_133), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_133) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 6U)))
                                               ? 0x1021U
                                               : 0U)));
    vlSelfRef.__PVT__replay = ((IData)(vlSelfRef.__PVT__session) 
                               & ((~ (IData)(vlSelfRef.__PVT__xoff_in)) 
                                  & (((IData)(vlSelfRef.__PVT__acked) 
                                      != (IData)(vlSelfRef.__PVT__top)) 
                                     & ((~ (IData)(vlSelfRef.__PVT__ack_moves)) 
                                        & (0x01f3U 
                                           == (IData)(vlSelfRef.__PVT__replay_timer))))));
    __VdfgRegularize_h6e95ff9d_0_135 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_134), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_134) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 5U)))
                                               ? 0x1021U
                                               : 0U)));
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
    __VdfgRegularize_h6e95ff9d_0_136 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_135), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_135) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_138 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_137), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_137) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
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
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_139), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_139) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
}
