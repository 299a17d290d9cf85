// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__VdlySet__registers__DOT__bank__v0 = 0U;
    vlSelfRef.__Vdly__receive__DOT__pairs[0U] = vlSelfRef.__PVT__receive__DOT__pairs[0U];
    vlSelfRef.__Vdly__receive__DOT__pairs[1U] = vlSelfRef.__PVT__receive__DOT__pairs[1U];
    vlSelfRef.__Vdly__receive__DOT__pairs[2U] = vlSelfRef.__PVT__receive__DOT__pairs[2U];
    vlSelfRef.__Vdly__receive__DOT__pairs[3U] = vlSelfRef.__PVT__receive__DOT__pairs[3U];
    vlSelfRef.__Vdly__receive__DOT__pairs[4U] = vlSelfRef.__PVT__receive__DOT__pairs[4U];
    vlSelfRef.__Vdly__ack_new = vlSelfRef.__PVT__ack_new;
    vlSelfRef.__Vdly__transmit__DOT__body[0U] = vlSelfRef.__PVT__transmit__DOT__body[0U];
    vlSelfRef.__Vdly__transmit__DOT__body[1U] = vlSelfRef.__PVT__transmit__DOT__body[1U];
    vlSelfRef.__Vdly__transmit__DOT__body[2U] = vlSelfRef.__PVT__transmit__DOT__body[2U];
    vlSelfRef.__Vdly__transmit__DOT__body[3U] = vlSelfRef.__PVT__transmit__DOT__body[3U];
    vlSelfRef.__Vdly__reg_read_data = vlSelfRef.reg_read_data;
    vlSelfRef.__Vdly__receive__DOT__pair_k = vlSelfRef.__PVT__receive__DOT__pair_k;
    vlSelfRef.__Vdly__receive__DOT__pair_error = vlSelfRef.__PVT__receive__DOT__pair_error;
    vlSelfRef.__Vdly__ack_passes_next = vlSelfRef.__PVT__ack_passes_next;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__mode = vlSelfRef.__PVT__registers__DOT__mode;
    vlSelfRef.__Vdly__registers__DOT__step = vlSelfRef.__PVT__registers__DOT__step;
    vlSelfRef.__Vdly__registers__DOT__clear_waiting 
        = vlSelfRef.__PVT__registers__DOT__clear_waiting;
    vlSelfRef.__VdlySet__registers__DOT__pending__v0 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v6 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v7 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v8 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v9 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v10 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v11 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v12 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v13 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v14 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v15 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v16 = 0U;
    vlSelfRef.__VdlySet__registers__DOT__pending__v17 = 0U;
    vlSelfRef.__Vdly__down_count = vlSelfRef.__PVT__down_count;
    vlSelfRef.__Vdly__settle_count = vlSelfRef.__PVT__settle_count;
    vlSelfRef.__Vdly__ack_wait = vlSelfRef.__PVT__ack_wait;
    vlSelfRef.__Vdly__transmit__DOT__phase = vlSelfRef.__PVT__transmit__DOT__phase;
    vlSelfRef.__Vdly__transmit__DOT__pair_in_word = vlSelfRef.__PVT__transmit__DOT__pair_in_word;
    vlSelfRef.__Vdly__transmit__DOT__word_number = vlSelfRef.__PVT__transmit__DOT__word_number;
    vlSelfRef.__Vdly__transmit__DOT__frames_since_idle 
        = vlSelfRef.__PVT__transmit__DOT__frames_since_idle;
    vlSelfRef.__Vdly__transmit__DOT__frame_sequence 
        = vlSelfRef.__PVT__transmit__DOT__frame_sequence;
    vlSelfRef.__Vdly__transmit__DOT__broken = vlSelfRef.__PVT__transmit__DOT__broken;
    vlSelfRef.__Vdly__transmit__DOT__crc_pending = vlSelfRef.__PVT__transmit__DOT__crc_pending;
    vlSelfRef.__Vdly__transmit__DOT__crc = vlSelfRef.__PVT__transmit__DOT__crc;
    vlSelfRef.__Vdly__receive__DOT__state = vlSelfRef.__PVT__receive__DOT__state;
    vlSelfRef.__Vdly__receive__DOT__index = vlSelfRef.__PVT__receive__DOT__index;
    vlSelfRef.__Vdly__receive__DOT__crc = vlSelfRef.__PVT__receive__DOT__crc;
    vlSelfRef.__Vdly__receive__DOT__crc_second = vlSelfRef.__PVT__receive__DOT__crc_second;
    vlSelfRef.__Vdly__receive__DOT__accepting = vlSelfRef.__PVT__receive__DOT__accepting;
    vlSelfRef.__Vdly__receive__DOT__sequence_ok = vlSelfRef.__PVT__receive__DOT__sequence_ok;
    vlSelfRef.__Vdly__receive__DOT__frame_ack = vlSelfRef.__PVT__receive__DOT__frame_ack;
    vlSelfRef.__Vdly__receive__DOT__frame_xoff = vlSelfRef.__PVT__receive__DOT__frame_xoff;
    vlSelfRef.__Vdly__session_cells = vlSelfRef.__PVT__session_cells;
    vlSelfRef.__Vdly__expected = vlSelfRef.__PVT__expected;
    vlSelfRef.__Vdly__pending_words = vlSelfRef.__PVT__pending_words;
    vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__next_sequence;
    vlSelfRef.__Vdly__top = vlSelfRef.__PVT__top;
    vlSelfRef.__Vdly__replay_timer = vlSelfRef.__PVT__replay_timer;
    vlSelfRef.__Vdly__transmit__DOT__time_done = vlSelfRef.__PVT__transmit__DOT__time_done;
    vlSelfRef.__Vdly__replayed = vlSelfRef.__PVT__replayed;
    vlSelfRef.__Vdly__reg_done = vlSelfRef.reg_done;
    vlSelfRef.__Vdly__registers__DOT__settle = vlSelfRef.__PVT__registers__DOT__settle;
    vlSelfRef.__Vdly__crc_error = vlSelfRef.__PVT__crc_error;
    vlSelfRef.__Vdly__sequence_drop = vlSelfRef.__PVT__sequence_drop;
    vlSelfRef.__Vdly__full_drop = vlSelfRef.__PVT__full_drop;
    vlSelfRef.__Vdly__sync_pending = vlSelfRef.__PVT__sync_pending;
    vlSelfRef.__Vdly__rewind_pending = vlSelfRef.__PVT__rewind_pending;
    vlSelfRef.__Vdly__reported_ack = vlSelfRef.__PVT__reported_ack;
    vlSelfRef.__Vdly__cell_ready = vlSelfRef.__PVT__cell_ready;
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.link_reset = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__PVT__registers__DOT__bank_write) {
        vlSelfRef.__VdlyVal__registers__DOT__bank__v0 
            = (vlSelfRef.__PVT__registers__DOT__value 
               + (IData)(vlSelfRef.__PVT__registers__DOT__amount));
        vlSelfRef.__VdlyDim0__registers__DOT__bank__v0 
            = vlSelfRef.__PVT__registers__DOT__bank_write_address;
        vlSelfRef.__VdlySet__registers__DOT__bank__v0 = 1U;
    }
    vlSelfRef.__Vdly__ack_new = (0U != (IData)(vlSelfRef.__PVT__ack_offset));
    if (vlSelfRef.__PVT__transmit__DOT__time_start) {
        vlSelfRef.__Vdly__transmit__DOT__body[0U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U];
        vlSelfRef.__Vdly__transmit__DOT__body[1U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U];
        vlSelfRef.__Vdly__transmit__DOT__body[2U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U];
        vlSelfRef.__Vdly__transmit__DOT__body[3U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U];
    }
    vlSelfRef.__Vdly__reg_read_data = ((1U & ((~ (IData)(vlSelfRef.__PVT__registers__DOT__reading)) 
                                              | (0U 
                                                 == (IData)(vlSelfRef.__PVT__registers__DOT__mode))))
                                        ? 0U : vlSelfRef.__PVT__registers__DOT__bank_read_data);
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_k = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k;
        vlSelfRef.__Vdly__receive__DOT__pair_error 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error;
    }
    vlSelfRef.__Vdly__ack_passes_next = ((IData)(vlSelfRef.__PVT__ack_offset) 
                                         > (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__next_sequence) 
                                               - (IData)(vlSelfRef.__PVT__acked))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__3(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__VdlySet__registers__DOT__pending__v0 = 1U;
        vlSelfRef.__Vdly__down_count = 0U;
        vlSelfRef.__Vdly__settle_count = 0U;
        vlSelfRef.__Vdly__session_cells = 0U;
        vlSelfRef.__Vdly__expected = 0U;
        vlSelfRef.__Vdly__pending_words = 0U;
        vlSelfRef.__Vdly__next_sequence = 0U;
        vlSelfRef.__Vdly__top = 0U;
        vlSelfRef.__Vdly__replay_timer = 0U;
        vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        vlSelfRef.__Vdly__registers__DOT__mode = 0U;
        vlSelfRef.__Vdly__registers__DOT__step = 0U;
        vlSelfRef.__Vdly__registers__DOT__clear_waiting = 0U;
        vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        vlSelfRef.__Vdly__sync_pending = 0U;
        vlSelfRef.__Vdly__rewind_pending = 0U;
        vlSelfRef.__Vdly__reported_ack = 0U;
    } else {
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (0U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v6 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v6 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[0U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[0U] 
                         + (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v7 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v7 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (1U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 1U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v8 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v8 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[1U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[1U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 1U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v9 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v9 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (2U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 2U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v10 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v10 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[2U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[2U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 2U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v11 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v11 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (3U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 3U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v12 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v12 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[3U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[3U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 3U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v13 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v13 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (4U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 4U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v14 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v14 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[4U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[4U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 4U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v15 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v15 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (5U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 5U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v16 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v16 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[5U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[5U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 5U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v17 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v17 = 1U;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__session_start)))) {
                if ((1U & (~ (IData)(vlSelfRef.__PVT__session)))) {
                    vlSelfRef.__Vdly__down_count = 
                        (0x0000007fU & ((IData)(1U) 
                                        + (IData)(vlSelfRef.__PVT__down_count)));
                }
            }
        } else {
            vlSelfRef.__Vdly__down_count = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__settled)))) {
                vlSelfRef.__Vdly__settle_count = (0x0000000fU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__settle_count)));
            }
            if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
                vlSelfRef.__Vdly__session_cells = 0U;
                vlSelfRef.__Vdly__expected = vlSelfRef.__PVT__ack_out;
            } else if (vlSelfRef.__PVT__frame_accepted) {
                if ((0x40U != (IData)(vlSelfRef.__PVT__session_cells))) {
                    vlSelfRef.__Vdly__session_cells 
                        = (0x0000007fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__session_cells)));
                }
                vlSelfRef.__Vdly__expected = (0x0000007fU 
                                              & ((IData)(1U) 
                                                 + (IData)(vlSelfRef.__PVT__expected)));
            }
            if (vlSelfRef.__PVT__frame_start) {
                if (((IData)(vlSelfRef.__PVT__next_sequence) 
                     == (IData)(vlSelfRef.__PVT__top))) {
                    vlSelfRef.__Vdly__top = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__top)));
                }
            }
            if (vlSelfRef.__PVT__replay) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__acked;
            } else if (vlSelfRef.__PVT__ack_passes) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__ack_seen_value;
            } else if (vlSelfRef.__PVT__frame_start) {
                vlSelfRef.__Vdly__next_sequence = (0x0000007fU 
                                                   & ((IData)(1U) 
                                                      + (IData)(vlSelfRef.__PVT__next_sequence)));
            }
            vlSelfRef.__Vdly__replay_timer = ((((((IData)(vlSelfRef.__PVT__acked) 
                                                  == (IData)(vlSelfRef.__PVT__top)) 
                                                 | (IData)(vlSelfRef.__PVT__xoff_in)) 
                                                | (IData)(vlSelfRef.__PVT__ack_moves)) 
                                               | (IData)(vlSelfRef.__PVT__replay))
                                               ? 0U
                                               : (0x000001ffU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__replay_timer))));
        } else {
            vlSelfRef.__Vdly__settle_count = 0U;
            vlSelfRef.__Vdly__session_cells = 0U;
            vlSelfRef.__Vdly__expected = 0U;
            vlSelfRef.__Vdly__next_sequence = 0U;
            vlSelfRef.__Vdly__top = 0U;
            vlSelfRef.__Vdly__replay_timer = 0U;
        }
        if ((((IData)(vlSelfRef.rx_write_commit) | (IData)(vlSelfRef.rx_write_abort)) 
             | (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)))) {
            vlSelfRef.__Vdly__pending_words = 0U;
        } else if (((IData)(vlSelfRef.rx_write_valid) 
                    & (IData)(vlSelfRef.rx_write_ready))) {
            vlSelfRef.__Vdly__pending_words = (0x0000000fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__pending_words)));
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid) {
            if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                vlSelfRef.__Vdly__transmit__DOT__time_done = 1U;
            }
        } else {
            vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_snapshot) 
             & (0U != (IData)(vlSelfRef.__PVT__registers__DOT__mode)))) {
            vlSelfRef.__Vdly__registers__DOT__mode = 2U;
            vlSelfRef.__Vdly__registers__DOT__step = 0U;
            vlSelfRef.__Vdly__registers__DOT__clear_waiting 
                = vlSymsp->TOP.tb_link_queue__DOT__link_snapshot_clear;
            vlSelfRef.__Vdly__registers__DOT__settle = 1U;
        } else if (vlSelfRef.__PVT__registers__DOT__visit) {
            if (vlSelfRef.__PVT__registers__DOT__visit_last) {
                vlSelfRef.__Vdly__registers__DOT__step = 0U;
                vlSelfRef.__Vdly__registers__DOT__mode 
                    = (((2U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                        & (IData)(vlSelfRef.__PVT__registers__DOT__clear_waiting))
                        ? 3U : 1U);
            } else {
                vlSelfRef.__Vdly__registers__DOT__step 
                    = (0x0000000fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__registers__DOT__step)));
            }
        } else {
            vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        }
        if (((IData)(vlSelfRef.pointer_valid) & (IData)(vlSelfRef.pointer_ready))) {
            if ((2U == (3U & ((IData)(vlSelfRef.pointer_data) 
                              >> 0x0eU)))) {
                vlSelfRef.__Vdly__sync_pending = 0U;
            } else {
                vlSelfRef.__Vdly__rewind_pending = 0U;
            }
            vlSelfRef.__Vdly__reported_ack = vlSelfRef.__PVT__acked;
        }
        if (vlSelfRef.__PVT__replay) {
            vlSelfRef.__Vdly__rewind_pending = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__session_start) 
             | ((IData)(vlSelfRef.__PVT__flushed) & 
                (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state))))) {
            vlSelfRef.__Vdly__sync_pending = 1U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
            vlSelfRef.__Vdly__reported_ack = 0U;
        }
        if ((1U & ((~ (IData)(vlSelfRef.__PVT__session)) 
                   & (~ (IData)(vlSelfRef.__PVT__session_start))))) {
            vlSelfRef.__Vdly__sync_pending = 0U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
        }
    }
    vlSelfRef.__Vdly__replayed = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) 
                                  && (IData)(vlSelfRef.__PVT__replay));
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset)) 
                                  & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__Vdly__cell_ready = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset)) 
                                    & (((((((IData)(vlSelfRef.__PVT__head_wanted) 
                                            & (0U != 
                                               (3U 
                                                & (((0U 
                                                     == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state))
                                                     ? 
                                                    (0x0000001fU 
                                                     & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__tx_fifo__DOT__commit_at_read) 
                                                         - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__tx_fifo__DOT__fetch_pointer)) 
                                                        + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__tx_fifo__DOT__output_valid)))
                                                     : 0U) 
                                                   >> 3U)))) 
                                           & (~ (IData)(vlSelfRef.__PVT__xoff_in))) 
                                          & (~ (IData)(vlSelfRef.tx_ready))) 
                                         & (~ (IData)(vlSelfRef.__PVT__frame_start))) 
                                        & (~ (IData)(vlSelfRef.__PVT__replay))) 
                                       & (~ (IData)(vlSelfRef.__PVT__ack_passes))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__ack_in_window = vlSelfRef.__PVT__ack_in_window;
    vlSelfRef.__Vdly__rx_write_data = vlSelfRef.rx_write_data;
    vlSelfRef.__Vdly__registers__DOT__bank_write_address 
        = vlSelfRef.__PVT__registers__DOT__bank_write_address;
    vlSelfRef.__Vdly__registers__DOT__value = vlSelfRef.__PVT__registers__DOT__value;
    vlSelfRef.__Vdly__registers__DOT__amount = vlSelfRef.__PVT__registers__DOT__amount;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__time_receive_valid = vlSelfRef.time_receive_valid;
    vlSelfRef.__Vdly__registers__DOT__bank_write = vlSelfRef.__PVT__registers__DOT__bank_write;
    vlSelfRef.__Vdly__frame_accepted = vlSelfRef.__PVT__frame_accepted;
    vlSelfRef.__Vdly__rx_write_abort = vlSelfRef.rx_write_abort;
    vlSelfRef.__Vdly__rx_write_valid = vlSelfRef.rx_write_valid;
    vlSelfRef.__Vdly__rx_write_commit = vlSelfRef.rx_write_commit;
    vlSelfRef.__Vdly__flushed = vlSelfRef.__PVT__flushed;
    vlSelfRef.__Vdly__xoff_in = vlSelfRef.__PVT__xoff_in;
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__ack_in_window = ((IData)(vlSelfRef.__PVT__ack_offset) 
                                       <= (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__top) 
                                              - (IData)(vlSelfRef.__PVT__acked))));
    if (vlSelfRef.__PVT__receive__DOT__pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pairs[0U] = 
            ((vlSelfRef.__PVT__receive__DOT__pairs[0U] 
              << 0x00000010U) | ((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                 << 8U)) 
                                 | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                   >> 8U))));
        vlSelfRef.__Vdly__receive__DOT__pairs[1U] = 
            ((vlSelfRef.__PVT__receive__DOT__pairs[0U] 
              >> 0x00000010U) | (vlSelfRef.__PVT__receive__DOT__pairs[1U] 
                                 << 0x00000010U));
        vlSelfRef.__Vdly__receive__DOT__pairs[2U] = 
            ((vlSelfRef.__PVT__receive__DOT__pairs[1U] 
              >> 0x00000010U) | (vlSelfRef.__PVT__receive__DOT__pairs[2U] 
                                 << 0x00000010U));
        vlSelfRef.__Vdly__receive__DOT__pairs[3U] = 
            ((vlSelfRef.__PVT__receive__DOT__pairs[2U] 
              >> 0x00000010U) | (vlSelfRef.__PVT__receive__DOT__pairs[3U] 
                                 << 0x00000010U));
        vlSelfRef.__Vdly__receive__DOT__pairs[4U] = 
            (vlSelfRef.__PVT__receive__DOT__pairs[3U] 
             >> 0x00000010U);
    }
    if (((IData)(vlSelfRef.__PVT__receive__DOT__pair_valid) 
         & (1U == (3U & (IData)(vlSelfRef.__PVT__receive__DOT__index))))) {
        vlSelfRef.__Vdly__rx_write_data = ((0xffffffffffff0000ULL 
                                            & (((QData)((IData)(vlSelfRef.__PVT__receive__DOT__pairs[1U])) 
                                                << 0x00000030U) 
                                               | ((QData)((IData)(vlSelfRef.__PVT__receive__DOT__pairs[0U])) 
                                                  << 0x00000010U))) 
                                           | (QData)((IData)(
                                                             ((0x0000ff00U 
                                                               & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                                  << 8U)) 
                                                              | (0x000000ffU 
                                                                 & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                                    >> 8U))))));
    }
    vlSelfRef.__Vdly__registers__DOT__bank_write_address 
        = ((((2U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
             | ((0U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                & ((IData)(vlSelfRef.__PVT__registers__DOT__step) 
                   >> 3U))) << 3U) | (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step)));
    vlSelfRef.__Vdly__registers__DOT__value = (((0U 
                                                 == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                | (3U 
                                                   == (IData)(vlSelfRef.__PVT__registers__DOT__mode)))
                                                ? 0U
                                                : vlSelfRef.__PVT__registers__DOT__bank_read_data);
    vlSelfRef.__Vdly__registers__DOT__amount = ((IData)(vlSelfRef.__PVT__registers__DOT__consume)
                                                 ? 
                                                ((5U 
                                                  >= 
                                                  (7U 
                                                   & (IData)(vlSelfRef.__PVT__registers__DOT__step)))
                                                  ? vlSelfRef.__PVT__registers__DOT__pending
                                                 [(7U 
                                                   & (IData)(vlSelfRef.__PVT__registers__DOT__step))]
                                                  : 0U)
                                                 : 0U);
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__7(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__bank_write = 
        ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset)) 
         & (IData)(vlSelfRef.__PVT__registers__DOT__visit));
    vlSelfRef.__Vdly__flushed = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) 
                                 && (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state)));
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__xoff_in = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_seen) {
            vlSelfRef.__Vdly__xoff_in = vlSelfRef.__PVT__ack_seen_xoff;
        }
    } else {
        vlSelfRef.__Vdly__xoff_in = 0U;
    }
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__bank_read_data 
        = vlSelfRef.__PVT__registers__DOT__bank[((IData)(vlSelfRef.__PVT__registers__DOT__reading)
                                                  ? (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_93)
                                                  : 
                                                 (7U 
                                                  & (IData)(vlSelfRef.__PVT__registers__DOT__step)))];
    vlSelfRef.__PVT__registers__DOT__visit = (1U & 
                                              (~ ((IData)(vlSelfRef.__PVT__registers__DOT__reading) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__settle))));
    vlSelfRef.__PVT__registers__DOT__consume = ((IData)(vlSelfRef.__PVT__registers__DOT__visit) 
                                                & ((1U 
                                                    == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                                                   | (3U 
                                                      == (IData)(vlSelfRef.__PVT__registers__DOT__mode))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__acked = vlSelfRef.__PVT__acked;
    vlSelfRef.__Vdly__ack_seen = vlSelfRef.__PVT__ack_seen;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__ack_seen_xoff = vlSelfRef.__PVT__ack_seen_xoff;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__10(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__acked = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_valid) {
            vlSelfRef.__Vdly__acked = vlSelfRef.__PVT__ack_seen_value;
        }
    } else {
        vlSelfRef.__Vdly__acked = 0U;
    }
    vlSelfRef.__Vdly__ack_seen = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) 
                                  && ((IData)(vlSelfRef.__PVT__session) 
                                      & (IData)(vlSelfRef.__PVT__header_valid)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__ack_seen_xoff = vlSelfRef.__PVT__header_xoff;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__ack_seen_value = vlSelfRef.__PVT__ack_seen_value;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__header_valid = vlSelfRef.__PVT__header_valid;
    vlSelfRef.__Vdly__header_xoff = vlSelfRef.__PVT__header_xoff;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__ack_seen_value = vlSelfRef.__PVT__header_ack;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__header_ack = vlSelfRef.__PVT__header_ack;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__16(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__receive__DOT__state = 0U;
        vlSelfRef.__Vdly__receive__DOT__index = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        vlSelfRef.__Vdly__receive__DOT__sequence_ok = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_ack = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_xoff = 0U;
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__header_xoff = 0U;
        vlSelfRef.__Vdly__header_ack = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
    } else {
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        if (vlSelfRef.__PVT__receive__DOT__crc_second) {
            vlSelfRef.__Vdly__receive__DOT__crc = vlSelfRef.__PVT__receive__DOT__crc_next;
        }
        if (((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
             & (~ (IData)(vlSelfRef.rx_write_ready)))) {
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if (vlSelfRef.__PVT__receive__DOT__pair_valid) {
                if (vlSelfRef.__PVT__receive__DOT__frame_cut) {
                    vlSelfRef.__Vdly__crc_error = 1U;
                    vlSelfRef.__Vdly__rx_write_abort 
                        = vlSelfRef.__PVT__receive__DOT__accepting;
                    vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                }
                if (((IData)(vlSelfRef.__PVT__receive__DOT__is_scf) 
                     | ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                        & (0xf7f7U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data))))) {
                    vlSelfRef.__Vdly__receive__DOT__state 
                        = ((IData)(vlSelfRef.__PVT__receive__DOT__is_scf)
                            ? 2U : 3U);
                    vlSelfRef.__Vdly__receive__DOT__index = 1U;
                    vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
                } else if (((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                            & (0xbcbcU == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 1U;
                } else if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__state))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                    if (((IData)(vlSelfRef.__PVT__receive__DOT__is_data) 
                         & ((0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                            >> 8U)) 
                            == (0x000000ffU & (~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))))) {
                        vlSelfRef.__Vdly__header_valid = 1U;
                        vlSelfRef.__Vdly__header_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U));
                        vlSelfRef.__Vdly__header_ack 
                            = (0x0000007fU & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data));
                    }
                } else if (((3U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((9U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        vlSelfRef.__Vdly__time_receive_valid 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               == (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                        vlSelfRef.__Vdly__crc_error 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               != (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else if (((2U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__frame_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 0x0000000fU));
                        vlSelfRef.__Vdly__receive__DOT__frame_ack 
                            = (0x0000007fU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              >> 8U));
                        vlSelfRef.__Vdly__receive__DOT__sequence_ok 
                            = ((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                   >> 7U)) & ((0x0000007fU 
                                               & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                              == (IData)(vlSelfRef.__PVT__expected)));
                        vlSelfRef.__Vdly__receive__DOT__accepting 
                            = ((((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U)) & ((0x0000007fU 
                                                 & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                                == (IData)(vlSelfRef.__PVT__expected))) 
                                & (0U != (0x0000007fU 
                                          & ((IData)(vlSelfRef.__PVT__write_free) 
                                             >> 3U)))) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((((2U <= (IData)(vlSelfRef.__PVT__receive__DOT__index)) 
                          & (0x22U > (IData)(vlSelfRef.__PVT__receive__DOT__index))) 
                         & (1U == (3U & (IData)(vlSelfRef.__PVT__receive__DOT__index))))) {
                        vlSelfRef.__Vdly__rx_write_valid 
                            = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((0x22U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        if ((((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              << 8U)) 
                              | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                >> 8U))) 
                             == (IData)(vlSelfRef.__PVT__receive__DOT__crc))) {
                            vlSelfRef.__Vdly__header_valid = 1U;
                            vlSelfRef.__Vdly__header_xoff 
                                = vlSelfRef.__PVT__receive__DOT__frame_xoff;
                            vlSelfRef.__Vdly__header_ack 
                                = vlSelfRef.__PVT__receive__DOT__frame_ack;
                            vlSelfRef.__Vdly__frame_accepted 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_commit 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_abort 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (~ (IData)(vlSelfRef.rx_write_ready)));
                            vlSelfRef.__Vdly__sequence_drop 
                                = (1U & (~ (IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok)));
                            vlSelfRef.__Vdly__full_drop 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok) 
                                   & (~ ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                         & (IData)(vlSelfRef.rx_write_ready))));
                        } else {
                            vlSelfRef.__Vdly__crc_error = 1U;
                            vlSelfRef.__Vdly__rx_write_abort 
                                = vlSelfRef.__PVT__receive__DOT__accepting;
                        }
                        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__receive__DOT__state = 0U;
            vlSelfRef.__Vdly__rx_write_abort = vlSelfRef.__PVT__receive__DOT__accepting;
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_data = vlSelfRef.__PVT__receive__DOT__pair_data;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_valid = vlSelfRef.__PVT__receive__DOT__pair_valid;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__19(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_data = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__20(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_valid = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset)) 
                                                  & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid) 
                                                     & (IData)(vlSelfRef.__PVT__session)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_pair_k = vlSelfRef.tx_pair_k;
    vlSelfRef.__Vdly__tx_pair_data = vlSelfRef.tx_pair_data;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__22(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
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
                                = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U]);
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
                        = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U]);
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__transmit__DOT__advance = vlSelfRef.__PVT__transmit__DOT__advance;
    vlSelfRef.__Vdly__xoff_out = vlSelfRef.__PVT__xoff_out;
    vlSelfRef.__Vdly__ack_out = vlSelfRef.__PVT__ack_out;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__24(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__transmit__DOT__advance = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset)) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take));
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__ack_out = 0U;
        vlSelfRef.__Vdly__xoff_out = 0U;
        vlSelfRef.__Vdly__ack_wait = 4U;
    } else if (vlSelfRef.__PVT__session) {
        if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_last = vlSelfRef.__PVT__expected_last;
    vlSelfRef.__Vdly__unread_cells = vlSelfRef.__PVT__unread_cells;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__session = vlSelfRef.__PVT__session;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_last = vlSelfRef.__PVT__expected_later;
    vlSelfRef.__Vdly__unread_cells = (((IData)(vlSelfRef.__PVT__fifo_cells) 
                                       < (IData)(vlSelfRef.__PVT__session_later))
                                       ? (IData)(vlSelfRef.__PVT__fifo_cells)
                                       : (IData)(vlSelfRef.__PVT__session_later));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__28(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__session = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up) {
        if (vlSelfRef.__PVT__session_start) {
            vlSelfRef.__Vdly__session = 1U;
        }
    } else {
        vlSelfRef.__Vdly__session = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_later = vlSelfRef.__PVT__expected_later;
    vlSelfRef.__Vdly__session_later = vlSelfRef.__PVT__session_later;
    vlSelfRef.__Vdly__fifo_cells = vlSelfRef.__PVT__fifo_cells;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_later = vlSelfRef.__PVT__expected_then;
    vlSelfRef.__Vdly__session_later = vlSelfRef.__PVT__session_then;
    vlSelfRef.__Vdly__fifo_cells = (0x0000007fU & ((IData)(0x40U) 
                                                   - 
                                                   (0x0000007fU 
                                                    & (((IData)(vlSelfRef.__PVT__write_free) 
                                                        + (IData)(vlSelfRef.__PVT__pending_then)) 
                                                       >> 3U))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_then = vlSelfRef.__PVT__expected_then;
    vlSelfRef.__Vdly__session_then = vlSelfRef.__PVT__session_then;
    vlSelfRef.__Vdly__pending_then = vlSelfRef.__PVT__pending_then;
    vlSelfRef.__Vdly__write_free = vlSelfRef.__PVT__write_free;
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__32(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__32\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_then = vlSelfRef.__PVT__expected;
    vlSelfRef.__Vdly__session_then = vlSelfRef.__PVT__session_cells;
    vlSelfRef.__Vdly__pending_then = vlSelfRef.__PVT__pending_words;
    vlSelfRef.__Vdly__write_free = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))
                                     ? (0x000003ffU 
                                        & ((IData)(0x0200U) 
                                           - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_used)))
                                     : 0U);
}

extern const VlUnpacked<CData/*0:0*/, 128> Vtb_link_queue__ConstPool__TABLE_h827c2f53_0;

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*6:0*/ __Vtableidx1;
    __Vtableidx1 = 0;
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
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_room));
    __Vtableidx1 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx1];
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

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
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
    __VdfgRegularize_h6e95ff9d_0_3 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(vlSelfRef.__PVT__transmit__DOT__crc), 1U) 
                                       ^ ((1U & (((IData)(vlSelfRef.__PVT__transmit__DOT__crc) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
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
    __VdfgRegularize_h6e95ff9d_0_4 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_3), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_3) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_5 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_4), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_4) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                           ? 0x1021U
                                           : 0U)));
    __VdfgRegularize_h6e95ff9d_0_6 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_5), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_5) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_8 = (0x0000ffffU & 
                                      (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_7), 1U) 
                                       ^ ((1U & (((IData)(__VdfgRegularize_h6e95ff9d_0_7) 
                                                  >> 0x0000000fU) 
                                                 ^ 
                                                 ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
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
    __VdfgRegularize_h6e95ff9d_0_10 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_9), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_9) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_11 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_10), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_10) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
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

void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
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
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid));
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.tx_data[0U]))) 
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
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up) 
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
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    __VdfgRegularize_h6e95ff9d_0_99 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_98), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_98) 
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
    __VdfgRegularize_h6e95ff9d_0_100 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_99), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_99) 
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
    __VdfgRegularize_h6e95ff9d_0_101 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_100), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_100) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_103 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_102), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_102) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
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
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_104), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_104) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.link_reset = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__2(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__PVT__registers__DOT__bank_write) {
        vlSelfRef.__VdlyVal__registers__DOT__bank__v0 
            = (vlSelfRef.__PVT__registers__DOT__value 
               + (IData)(vlSelfRef.__PVT__registers__DOT__amount));
        vlSelfRef.__VdlyDim0__registers__DOT__bank__v0 
            = vlSelfRef.__PVT__registers__DOT__bank_write_address;
        vlSelfRef.__VdlySet__registers__DOT__bank__v0 = 1U;
    }
    vlSelfRef.__Vdly__ack_new = (0U != (IData)(vlSelfRef.__PVT__ack_offset));
    if (vlSelfRef.__PVT__transmit__DOT__time_start) {
        vlSelfRef.__Vdly__transmit__DOT__body[0U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U];
        vlSelfRef.__Vdly__transmit__DOT__body[1U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U];
        vlSelfRef.__Vdly__transmit__DOT__body[2U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U];
        vlSelfRef.__Vdly__transmit__DOT__body[3U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U];
    }
    vlSelfRef.__Vdly__reg_read_data = ((1U & ((~ (IData)(vlSelfRef.__PVT__registers__DOT__reading)) 
                                              | (0U 
                                                 == (IData)(vlSelfRef.__PVT__registers__DOT__mode))))
                                        ? 0U : vlSelfRef.__PVT__registers__DOT__bank_read_data);
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_k = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k;
        vlSelfRef.__Vdly__receive__DOT__pair_error 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error;
    }
    vlSelfRef.__Vdly__ack_passes_next = ((IData)(vlSelfRef.__PVT__ack_offset) 
                                         > (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__next_sequence) 
                                               - (IData)(vlSelfRef.__PVT__acked))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__3(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__VdlySet__registers__DOT__pending__v0 = 1U;
        vlSelfRef.__Vdly__down_count = 0U;
        vlSelfRef.__Vdly__settle_count = 0U;
        vlSelfRef.__Vdly__session_cells = 0U;
        vlSelfRef.__Vdly__expected = 0U;
        vlSelfRef.__Vdly__pending_words = 0U;
        vlSelfRef.__Vdly__next_sequence = 0U;
        vlSelfRef.__Vdly__top = 0U;
        vlSelfRef.__Vdly__replay_timer = 0U;
        vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        vlSelfRef.__Vdly__registers__DOT__mode = 0U;
        vlSelfRef.__Vdly__registers__DOT__step = 0U;
        vlSelfRef.__Vdly__registers__DOT__clear_waiting = 0U;
        vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        vlSelfRef.__Vdly__sync_pending = 0U;
        vlSelfRef.__Vdly__rewind_pending = 0U;
        vlSelfRef.__Vdly__reported_ack = 0U;
    } else {
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (0U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v6 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v6 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[0U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[0U] 
                         + (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v7 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v7 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (1U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 1U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v8 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v8 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[1U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[1U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 1U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v9 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v9 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (2U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 2U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v10 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v10 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[2U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[2U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 2U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v11 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v11 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (3U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 3U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v12 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v12 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[3U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[3U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 3U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v13 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v13 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (4U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 4U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v14 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v14 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[4U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[4U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 4U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v15 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v15 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (5U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 5U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v16 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v16 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[5U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[5U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 5U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v17 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v17 = 1U;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__session_start)))) {
                if ((1U & (~ (IData)(vlSelfRef.__PVT__session)))) {
                    vlSelfRef.__Vdly__down_count = 
                        (0x0000007fU & ((IData)(1U) 
                                        + (IData)(vlSelfRef.__PVT__down_count)));
                }
            }
        } else {
            vlSelfRef.__Vdly__down_count = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__settled)))) {
                vlSelfRef.__Vdly__settle_count = (0x0000000fU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__settle_count)));
            }
            if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
                vlSelfRef.__Vdly__session_cells = 0U;
                vlSelfRef.__Vdly__expected = vlSelfRef.__PVT__ack_out;
            } else if (vlSelfRef.__PVT__frame_accepted) {
                if ((0x40U != (IData)(vlSelfRef.__PVT__session_cells))) {
                    vlSelfRef.__Vdly__session_cells 
                        = (0x0000007fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__session_cells)));
                }
                vlSelfRef.__Vdly__expected = (0x0000007fU 
                                              & ((IData)(1U) 
                                                 + (IData)(vlSelfRef.__PVT__expected)));
            }
            if (vlSelfRef.__PVT__frame_start) {
                if (((IData)(vlSelfRef.__PVT__next_sequence) 
                     == (IData)(vlSelfRef.__PVT__top))) {
                    vlSelfRef.__Vdly__top = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__top)));
                }
            }
            if (vlSelfRef.__PVT__replay) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__acked;
            } else if (vlSelfRef.__PVT__ack_passes) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__ack_seen_value;
            } else if (vlSelfRef.__PVT__frame_start) {
                vlSelfRef.__Vdly__next_sequence = (0x0000007fU 
                                                   & ((IData)(1U) 
                                                      + (IData)(vlSelfRef.__PVT__next_sequence)));
            }
            vlSelfRef.__Vdly__replay_timer = ((((((IData)(vlSelfRef.__PVT__acked) 
                                                  == (IData)(vlSelfRef.__PVT__top)) 
                                                 | (IData)(vlSelfRef.__PVT__xoff_in)) 
                                                | (IData)(vlSelfRef.__PVT__ack_moves)) 
                                               | (IData)(vlSelfRef.__PVT__replay))
                                               ? 0U
                                               : (0x000001ffU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__replay_timer))));
        } else {
            vlSelfRef.__Vdly__settle_count = 0U;
            vlSelfRef.__Vdly__session_cells = 0U;
            vlSelfRef.__Vdly__expected = 0U;
            vlSelfRef.__Vdly__next_sequence = 0U;
            vlSelfRef.__Vdly__top = 0U;
            vlSelfRef.__Vdly__replay_timer = 0U;
        }
        if ((((IData)(vlSelfRef.rx_write_commit) | (IData)(vlSelfRef.rx_write_abort)) 
             | (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)))) {
            vlSelfRef.__Vdly__pending_words = 0U;
        } else if (((IData)(vlSelfRef.rx_write_valid) 
                    & (IData)(vlSelfRef.rx_write_ready))) {
            vlSelfRef.__Vdly__pending_words = (0x0000000fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__pending_words)));
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid) {
            if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                vlSelfRef.__Vdly__transmit__DOT__time_done = 1U;
            }
        } else {
            vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_snapshot) 
             & (0U != (IData)(vlSelfRef.__PVT__registers__DOT__mode)))) {
            vlSelfRef.__Vdly__registers__DOT__mode = 2U;
            vlSelfRef.__Vdly__registers__DOT__step = 0U;
            vlSelfRef.__Vdly__registers__DOT__clear_waiting 
                = vlSymsp->TOP.tb_link_queue__DOT__link_snapshot_clear;
            vlSelfRef.__Vdly__registers__DOT__settle = 1U;
        } else if (vlSelfRef.__PVT__registers__DOT__visit) {
            if (vlSelfRef.__PVT__registers__DOT__visit_last) {
                vlSelfRef.__Vdly__registers__DOT__step = 0U;
                vlSelfRef.__Vdly__registers__DOT__mode 
                    = (((2U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                        & (IData)(vlSelfRef.__PVT__registers__DOT__clear_waiting))
                        ? 3U : 1U);
            } else {
                vlSelfRef.__Vdly__registers__DOT__step 
                    = (0x0000000fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__registers__DOT__step)));
            }
        } else {
            vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        }
        if (((IData)(vlSelfRef.pointer_valid) & (IData)(vlSelfRef.pointer_ready))) {
            if ((2U == (3U & ((IData)(vlSelfRef.pointer_data) 
                              >> 0x0eU)))) {
                vlSelfRef.__Vdly__sync_pending = 0U;
            } else {
                vlSelfRef.__Vdly__rewind_pending = 0U;
            }
            vlSelfRef.__Vdly__reported_ack = vlSelfRef.__PVT__acked;
        }
        if (vlSelfRef.__PVT__replay) {
            vlSelfRef.__Vdly__rewind_pending = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__session_start) 
             | ((IData)(vlSelfRef.__PVT__flushed) & 
                (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state))))) {
            vlSelfRef.__Vdly__sync_pending = 1U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
            vlSelfRef.__Vdly__reported_ack = 0U;
        }
        if ((1U & ((~ (IData)(vlSelfRef.__PVT__session)) 
                   & (~ (IData)(vlSelfRef.__PVT__session_start))))) {
            vlSelfRef.__Vdly__sync_pending = 0U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
        }
    }
    vlSelfRef.__Vdly__replayed = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) 
                                  && (IData)(vlSelfRef.__PVT__replay));
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset)) 
                                  & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__Vdly__cell_ready = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset)) 
                                    & (((((((IData)(vlSelfRef.__PVT__head_wanted) 
                                            & (0U != 
                                               (3U 
                                                & (((0U 
                                                     == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state))
                                                     ? 
                                                    (0x0000001fU 
                                                     & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__tx_fifo__DOT__commit_at_read) 
                                                         - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__tx_fifo__DOT__fetch_pointer)) 
                                                        + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__tx_fifo__DOT__output_valid)))
                                                     : 0U) 
                                                   >> 3U)))) 
                                           & (~ (IData)(vlSelfRef.__PVT__xoff_in))) 
                                          & (~ (IData)(vlSelfRef.tx_ready))) 
                                         & (~ (IData)(vlSelfRef.__PVT__frame_start))) 
                                        & (~ (IData)(vlSelfRef.__PVT__replay))) 
                                       & (~ (IData)(vlSelfRef.__PVT__ack_passes))));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__7(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__bank_write = 
        ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset)) 
         & (IData)(vlSelfRef.__PVT__registers__DOT__visit));
    vlSelfRef.__Vdly__flushed = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) 
                                 && (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state)));
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__xoff_in = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_seen) {
            vlSelfRef.__Vdly__xoff_in = vlSelfRef.__PVT__ack_seen_xoff;
        }
    } else {
        vlSelfRef.__Vdly__xoff_in = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__10(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__acked = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_valid) {
            vlSelfRef.__Vdly__acked = vlSelfRef.__PVT__ack_seen_value;
        }
    } else {
        vlSelfRef.__Vdly__acked = 0U;
    }
    vlSelfRef.__Vdly__ack_seen = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) 
                                  && ((IData)(vlSelfRef.__PVT__session) 
                                      & (IData)(vlSelfRef.__PVT__header_valid)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__16(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__receive__DOT__state = 0U;
        vlSelfRef.__Vdly__receive__DOT__index = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        vlSelfRef.__Vdly__receive__DOT__sequence_ok = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_ack = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_xoff = 0U;
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__header_xoff = 0U;
        vlSelfRef.__Vdly__header_ack = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
    } else {
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        if (vlSelfRef.__PVT__receive__DOT__crc_second) {
            vlSelfRef.__Vdly__receive__DOT__crc = vlSelfRef.__PVT__receive__DOT__crc_next;
        }
        if (((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
             & (~ (IData)(vlSelfRef.rx_write_ready)))) {
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if (vlSelfRef.__PVT__receive__DOT__pair_valid) {
                if (vlSelfRef.__PVT__receive__DOT__frame_cut) {
                    vlSelfRef.__Vdly__crc_error = 1U;
                    vlSelfRef.__Vdly__rx_write_abort 
                        = vlSelfRef.__PVT__receive__DOT__accepting;
                    vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                }
                if (((IData)(vlSelfRef.__PVT__receive__DOT__is_scf) 
                     | ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                        & (0xf7f7U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data))))) {
                    vlSelfRef.__Vdly__receive__DOT__state 
                        = ((IData)(vlSelfRef.__PVT__receive__DOT__is_scf)
                            ? 2U : 3U);
                    vlSelfRef.__Vdly__receive__DOT__index = 1U;
                    vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
                } else if (((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                            & (0xbcbcU == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 1U;
                } else if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__state))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                    if (((IData)(vlSelfRef.__PVT__receive__DOT__is_data) 
                         & ((0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                            >> 8U)) 
                            == (0x000000ffU & (~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))))) {
                        vlSelfRef.__Vdly__header_valid = 1U;
                        vlSelfRef.__Vdly__header_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U));
                        vlSelfRef.__Vdly__header_ack 
                            = (0x0000007fU & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data));
                    }
                } else if (((3U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((9U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        vlSelfRef.__Vdly__time_receive_valid 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               == (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                        vlSelfRef.__Vdly__crc_error 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               != (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else if (((2U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__frame_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 0x0000000fU));
                        vlSelfRef.__Vdly__receive__DOT__frame_ack 
                            = (0x0000007fU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              >> 8U));
                        vlSelfRef.__Vdly__receive__DOT__sequence_ok 
                            = ((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                   >> 7U)) & ((0x0000007fU 
                                               & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                              == (IData)(vlSelfRef.__PVT__expected)));
                        vlSelfRef.__Vdly__receive__DOT__accepting 
                            = ((((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U)) & ((0x0000007fU 
                                                 & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                                == (IData)(vlSelfRef.__PVT__expected))) 
                                & (0U != (0x0000007fU 
                                          & ((IData)(vlSelfRef.__PVT__write_free) 
                                             >> 3U)))) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((((2U <= (IData)(vlSelfRef.__PVT__receive__DOT__index)) 
                          & (0x22U > (IData)(vlSelfRef.__PVT__receive__DOT__index))) 
                         & (1U == (3U & (IData)(vlSelfRef.__PVT__receive__DOT__index))))) {
                        vlSelfRef.__Vdly__rx_write_valid 
                            = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((0x22U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        if ((((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              << 8U)) 
                              | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                >> 8U))) 
                             == (IData)(vlSelfRef.__PVT__receive__DOT__crc))) {
                            vlSelfRef.__Vdly__header_valid = 1U;
                            vlSelfRef.__Vdly__header_xoff 
                                = vlSelfRef.__PVT__receive__DOT__frame_xoff;
                            vlSelfRef.__Vdly__header_ack 
                                = vlSelfRef.__PVT__receive__DOT__frame_ack;
                            vlSelfRef.__Vdly__frame_accepted 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_commit 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_abort 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (~ (IData)(vlSelfRef.rx_write_ready)));
                            vlSelfRef.__Vdly__sequence_drop 
                                = (1U & (~ (IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok)));
                            vlSelfRef.__Vdly__full_drop 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok) 
                                   & (~ ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                         & (IData)(vlSelfRef.rx_write_ready))));
                        } else {
                            vlSelfRef.__Vdly__crc_error = 1U;
                            vlSelfRef.__Vdly__rx_write_abort 
                                = vlSelfRef.__PVT__receive__DOT__accepting;
                        }
                        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__receive__DOT__state = 0U;
            vlSelfRef.__Vdly__rx_write_abort = vlSelfRef.__PVT__receive__DOT__accepting;
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__19(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_data = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__20(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_valid = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset)) 
                                                  & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid) 
                                                     & (IData)(vlSelfRef.__PVT__session)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__22(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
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
                                = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U]);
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
                        = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U]);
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__24(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__transmit__DOT__advance = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset)) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take));
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__ack_out = 0U;
        vlSelfRef.__Vdly__xoff_out = 0U;
        vlSelfRef.__Vdly__ack_wait = 4U;
    } else if (vlSelfRef.__PVT__session) {
        if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__28(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__session = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up) {
        if (vlSelfRef.__PVT__session_start) {
            vlSelfRef.__Vdly__session = 1U;
        }
    } else {
        vlSelfRef.__Vdly__session = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__32(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__32\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_then = vlSelfRef.__PVT__expected;
    vlSelfRef.__Vdly__session_then = vlSelfRef.__PVT__session_cells;
    vlSelfRef.__Vdly__pending_then = vlSelfRef.__PVT__pending_words;
    vlSelfRef.__Vdly__write_free = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))
                                     ? (0x000003ffU 
                                        & ((IData)(0x0200U) 
                                           - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_used)))
                                     : 0U);
}

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*6:0*/ __Vtableidx2;
    __Vtableidx2 = 0;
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
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_room));
    __Vtableidx2 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx2];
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

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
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
    __VdfgRegularize_h6e95ff9d_0_18 = (0x0000ffffU 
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
    __VdfgRegularize_h6e95ff9d_0_19 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_18), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_18) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_20 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_19), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_19) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_21 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_20), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_20) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_23 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_22), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_22) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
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
    __VdfgRegularize_h6e95ff9d_0_25 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_24), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_24) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_26 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_25), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_25) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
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

void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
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
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid));
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.tx_data[0U]))) 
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
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up) 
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
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    __VdfgRegularize_h6e95ff9d_0_106 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_105), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_105) 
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
    __VdfgRegularize_h6e95ff9d_0_107 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_106), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_106) 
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
    __VdfgRegularize_h6e95ff9d_0_108 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_107), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_107) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_110 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_109), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_109) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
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
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_111), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_111) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                  >> 1U));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__PVT__registers__DOT__bank_write) {
        vlSelfRef.__VdlyVal__registers__DOT__bank__v0 
            = (vlSelfRef.__PVT__registers__DOT__value 
               + (IData)(vlSelfRef.__PVT__registers__DOT__amount));
        vlSelfRef.__VdlyDim0__registers__DOT__bank__v0 
            = vlSelfRef.__PVT__registers__DOT__bank_write_address;
        vlSelfRef.__VdlySet__registers__DOT__bank__v0 = 1U;
    }
    vlSelfRef.__Vdly__ack_new = (0U != (IData)(vlSelfRef.__PVT__ack_offset));
    if (vlSelfRef.__PVT__transmit__DOT__time_start) {
        vlSelfRef.__Vdly__transmit__DOT__body[0U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U];
        vlSelfRef.__Vdly__transmit__DOT__body[1U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U];
        vlSelfRef.__Vdly__transmit__DOT__body[2U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U];
        vlSelfRef.__Vdly__transmit__DOT__body[3U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U];
    }
    vlSelfRef.__Vdly__reg_read_data = ((1U & ((~ (IData)(vlSelfRef.__PVT__registers__DOT__reading)) 
                                              | (0U 
                                                 == (IData)(vlSelfRef.__PVT__registers__DOT__mode))))
                                        ? 0U : vlSelfRef.__PVT__registers__DOT__bank_read_data);
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_k = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k;
        vlSelfRef.__Vdly__receive__DOT__pair_error 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error;
    }
    vlSelfRef.__Vdly__ack_passes_next = ((IData)(vlSelfRef.__PVT__ack_offset) 
                                         > (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__next_sequence) 
                                               - (IData)(vlSelfRef.__PVT__acked))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__3(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__VdlySet__registers__DOT__pending__v0 = 1U;
        vlSelfRef.__Vdly__down_count = 0U;
        vlSelfRef.__Vdly__settle_count = 0U;
        vlSelfRef.__Vdly__session_cells = 0U;
        vlSelfRef.__Vdly__expected = 0U;
        vlSelfRef.__Vdly__pending_words = 0U;
        vlSelfRef.__Vdly__next_sequence = 0U;
        vlSelfRef.__Vdly__top = 0U;
        vlSelfRef.__Vdly__replay_timer = 0U;
        vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        vlSelfRef.__Vdly__registers__DOT__mode = 0U;
        vlSelfRef.__Vdly__registers__DOT__step = 0U;
        vlSelfRef.__Vdly__registers__DOT__clear_waiting = 0U;
        vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        vlSelfRef.__Vdly__sync_pending = 0U;
        vlSelfRef.__Vdly__rewind_pending = 0U;
        vlSelfRef.__Vdly__reported_ack = 0U;
    } else {
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (0U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v6 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v6 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[0U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[0U] 
                         + (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v7 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v7 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (1U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 1U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v8 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v8 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[1U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[1U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 1U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v9 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v9 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (2U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 2U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v10 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v10 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[2U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[2U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 2U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v11 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v11 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (3U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 3U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v12 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v12 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[3U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[3U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 3U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v13 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v13 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (4U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 4U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v14 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v14 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[4U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[4U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 4U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v15 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v15 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (5U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 5U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v16 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v16 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[5U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[5U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 5U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v17 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v17 = 1U;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__session_start)))) {
                if ((1U & (~ (IData)(vlSelfRef.__PVT__session)))) {
                    vlSelfRef.__Vdly__down_count = 
                        (0x0000007fU & ((IData)(1U) 
                                        + (IData)(vlSelfRef.__PVT__down_count)));
                }
            }
        } else {
            vlSelfRef.__Vdly__down_count = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__settled)))) {
                vlSelfRef.__Vdly__settle_count = (0x0000000fU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__settle_count)));
            }
            if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
                vlSelfRef.__Vdly__session_cells = 0U;
                vlSelfRef.__Vdly__expected = vlSelfRef.__PVT__ack_out;
            } else if (vlSelfRef.__PVT__frame_accepted) {
                if ((0x40U != (IData)(vlSelfRef.__PVT__session_cells))) {
                    vlSelfRef.__Vdly__session_cells 
                        = (0x0000007fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__session_cells)));
                }
                vlSelfRef.__Vdly__expected = (0x0000007fU 
                                              & ((IData)(1U) 
                                                 + (IData)(vlSelfRef.__PVT__expected)));
            }
            if (vlSelfRef.__PVT__frame_start) {
                if (((IData)(vlSelfRef.__PVT__next_sequence) 
                     == (IData)(vlSelfRef.__PVT__top))) {
                    vlSelfRef.__Vdly__top = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__top)));
                }
            }
            if (vlSelfRef.__PVT__replay) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__acked;
            } else if (vlSelfRef.__PVT__ack_passes) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__ack_seen_value;
            } else if (vlSelfRef.__PVT__frame_start) {
                vlSelfRef.__Vdly__next_sequence = (0x0000007fU 
                                                   & ((IData)(1U) 
                                                      + (IData)(vlSelfRef.__PVT__next_sequence)));
            }
            vlSelfRef.__Vdly__replay_timer = ((((((IData)(vlSelfRef.__PVT__acked) 
                                                  == (IData)(vlSelfRef.__PVT__top)) 
                                                 | (IData)(vlSelfRef.__PVT__xoff_in)) 
                                                | (IData)(vlSelfRef.__PVT__ack_moves)) 
                                               | (IData)(vlSelfRef.__PVT__replay))
                                               ? 0U
                                               : (0x000001ffU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__replay_timer))));
        } else {
            vlSelfRef.__Vdly__settle_count = 0U;
            vlSelfRef.__Vdly__session_cells = 0U;
            vlSelfRef.__Vdly__expected = 0U;
            vlSelfRef.__Vdly__next_sequence = 0U;
            vlSelfRef.__Vdly__top = 0U;
            vlSelfRef.__Vdly__replay_timer = 0U;
        }
        if ((((IData)(vlSelfRef.rx_write_commit) | (IData)(vlSelfRef.rx_write_abort)) 
             | (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)))) {
            vlSelfRef.__Vdly__pending_words = 0U;
        } else if (((IData)(vlSelfRef.rx_write_valid) 
                    & (IData)(vlSelfRef.rx_write_ready))) {
            vlSelfRef.__Vdly__pending_words = (0x0000000fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__pending_words)));
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid) {
            if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                vlSelfRef.__Vdly__transmit__DOT__time_done = 1U;
            }
        } else {
            vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_snapshot) 
             & (0U != (IData)(vlSelfRef.__PVT__registers__DOT__mode)))) {
            vlSelfRef.__Vdly__registers__DOT__mode = 2U;
            vlSelfRef.__Vdly__registers__DOT__step = 0U;
            vlSelfRef.__Vdly__registers__DOT__clear_waiting 
                = vlSymsp->TOP.tb_link_queue__DOT__link_snapshot_clear;
            vlSelfRef.__Vdly__registers__DOT__settle = 1U;
        } else if (vlSelfRef.__PVT__registers__DOT__visit) {
            if (vlSelfRef.__PVT__registers__DOT__visit_last) {
                vlSelfRef.__Vdly__registers__DOT__step = 0U;
                vlSelfRef.__Vdly__registers__DOT__mode 
                    = (((2U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                        & (IData)(vlSelfRef.__PVT__registers__DOT__clear_waiting))
                        ? 3U : 1U);
            } else {
                vlSelfRef.__Vdly__registers__DOT__step 
                    = (0x0000000fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__registers__DOT__step)));
            }
        } else {
            vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        }
        if (((IData)(vlSelfRef.pointer_valid) & (IData)(vlSelfRef.pointer_ready))) {
            if ((2U == (3U & ((IData)(vlSelfRef.pointer_data) 
                              >> 0x0eU)))) {
                vlSelfRef.__Vdly__sync_pending = 0U;
            } else {
                vlSelfRef.__Vdly__rewind_pending = 0U;
            }
            vlSelfRef.__Vdly__reported_ack = vlSelfRef.__PVT__acked;
        }
        if (vlSelfRef.__PVT__replay) {
            vlSelfRef.__Vdly__rewind_pending = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__session_start) 
             | ((IData)(vlSelfRef.__PVT__flushed) & 
                (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state))))) {
            vlSelfRef.__Vdly__sync_pending = 1U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
            vlSelfRef.__Vdly__reported_ack = 0U;
        }
        if ((1U & ((~ (IData)(vlSelfRef.__PVT__session)) 
                   & (~ (IData)(vlSelfRef.__PVT__session_start))))) {
            vlSelfRef.__Vdly__sync_pending = 0U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
        }
    }
    vlSelfRef.__Vdly__replayed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                            >> 1U))) 
                                  && (IData)(vlSelfRef.__PVT__replay));
    vlSelfRef.__Vdly__reg_done = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                      >> 1U)) & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__Vdly__cell_ready = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                        >> 1U)) & (
                                                   ((((((IData)(vlSelfRef.__PVT__head_wanted) 
                                                        & (0U 
                                                           != 
                                                           (3U 
                                                            & (((0U 
                                                                 == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state))
                                                                 ? 
                                                                (0x0000001fU 
                                                                 & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__tx_fifo__DOT__commit_at_read) 
                                                                     - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__tx_fifo__DOT__fetch_pointer)) 
                                                                    + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__tx_fifo__DOT__output_valid)))
                                                                 : 0U) 
                                                               >> 3U)))) 
                                                       & (~ (IData)(vlSelfRef.__PVT__xoff_in))) 
                                                      & (~ (IData)(vlSelfRef.tx_ready))) 
                                                     & (~ (IData)(vlSelfRef.__PVT__frame_start))) 
                                                    & (~ (IData)(vlSelfRef.__PVT__replay))) 
                                                   & (~ (IData)(vlSelfRef.__PVT__ack_passes))));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__7(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__bank_write = 
        ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
             >> 1U)) & (IData)(vlSelfRef.__PVT__registers__DOT__visit));
    vlSelfRef.__Vdly__flushed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                           >> 1U))) 
                                 && (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state)));
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__xoff_in = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_seen) {
            vlSelfRef.__Vdly__xoff_in = vlSelfRef.__PVT__ack_seen_xoff;
        }
    } else {
        vlSelfRef.__Vdly__xoff_in = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__10(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__acked = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_valid) {
            vlSelfRef.__Vdly__acked = vlSelfRef.__PVT__ack_seen_value;
        }
    } else {
        vlSelfRef.__Vdly__acked = 0U;
    }
    vlSelfRef.__Vdly__ack_seen = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                            >> 1U))) 
                                  && ((IData)(vlSelfRef.__PVT__session) 
                                      & (IData)(vlSelfRef.__PVT__header_valid)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__16(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__receive__DOT__state = 0U;
        vlSelfRef.__Vdly__receive__DOT__index = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        vlSelfRef.__Vdly__receive__DOT__sequence_ok = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_ack = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_xoff = 0U;
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__header_xoff = 0U;
        vlSelfRef.__Vdly__header_ack = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
    } else {
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        if (vlSelfRef.__PVT__receive__DOT__crc_second) {
            vlSelfRef.__Vdly__receive__DOT__crc = vlSelfRef.__PVT__receive__DOT__crc_next;
        }
        if (((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
             & (~ (IData)(vlSelfRef.rx_write_ready)))) {
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if (vlSelfRef.__PVT__receive__DOT__pair_valid) {
                if (vlSelfRef.__PVT__receive__DOT__frame_cut) {
                    vlSelfRef.__Vdly__crc_error = 1U;
                    vlSelfRef.__Vdly__rx_write_abort 
                        = vlSelfRef.__PVT__receive__DOT__accepting;
                    vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                }
                if (((IData)(vlSelfRef.__PVT__receive__DOT__is_scf) 
                     | ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                        & (0xf7f7U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data))))) {
                    vlSelfRef.__Vdly__receive__DOT__state 
                        = ((IData)(vlSelfRef.__PVT__receive__DOT__is_scf)
                            ? 2U : 3U);
                    vlSelfRef.__Vdly__receive__DOT__index = 1U;
                    vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
                } else if (((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                            & (0xbcbcU == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 1U;
                } else if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__state))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                    if (((IData)(vlSelfRef.__PVT__receive__DOT__is_data) 
                         & ((0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                            >> 8U)) 
                            == (0x000000ffU & (~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))))) {
                        vlSelfRef.__Vdly__header_valid = 1U;
                        vlSelfRef.__Vdly__header_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U));
                        vlSelfRef.__Vdly__header_ack 
                            = (0x0000007fU & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data));
                    }
                } else if (((3U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((9U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        vlSelfRef.__Vdly__time_receive_valid 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               == (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                        vlSelfRef.__Vdly__crc_error 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               != (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else if (((2U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__frame_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 0x0000000fU));
                        vlSelfRef.__Vdly__receive__DOT__frame_ack 
                            = (0x0000007fU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              >> 8U));
                        vlSelfRef.__Vdly__receive__DOT__sequence_ok 
                            = ((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                   >> 7U)) & ((0x0000007fU 
                                               & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                              == (IData)(vlSelfRef.__PVT__expected)));
                        vlSelfRef.__Vdly__receive__DOT__accepting 
                            = ((((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U)) & ((0x0000007fU 
                                                 & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                                == (IData)(vlSelfRef.__PVT__expected))) 
                                & (0U != (0x0000007fU 
                                          & ((IData)(vlSelfRef.__PVT__write_free) 
                                             >> 3U)))) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((((2U <= (IData)(vlSelfRef.__PVT__receive__DOT__index)) 
                          & (0x22U > (IData)(vlSelfRef.__PVT__receive__DOT__index))) 
                         & (1U == (3U & (IData)(vlSelfRef.__PVT__receive__DOT__index))))) {
                        vlSelfRef.__Vdly__rx_write_valid 
                            = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((0x22U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        if ((((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              << 8U)) 
                              | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                >> 8U))) 
                             == (IData)(vlSelfRef.__PVT__receive__DOT__crc))) {
                            vlSelfRef.__Vdly__header_valid = 1U;
                            vlSelfRef.__Vdly__header_xoff 
                                = vlSelfRef.__PVT__receive__DOT__frame_xoff;
                            vlSelfRef.__Vdly__header_ack 
                                = vlSelfRef.__PVT__receive__DOT__frame_ack;
                            vlSelfRef.__Vdly__frame_accepted 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_commit 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_abort 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (~ (IData)(vlSelfRef.rx_write_ready)));
                            vlSelfRef.__Vdly__sequence_drop 
                                = (1U & (~ (IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok)));
                            vlSelfRef.__Vdly__full_drop 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok) 
                                   & (~ ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                         & (IData)(vlSelfRef.rx_write_ready))));
                        } else {
                            vlSelfRef.__Vdly__crc_error = 1U;
                            vlSelfRef.__Vdly__rx_write_abort 
                                = vlSelfRef.__PVT__receive__DOT__accepting;
                        }
                        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__receive__DOT__state = 0U;
            vlSelfRef.__Vdly__rx_write_abort = vlSelfRef.__PVT__receive__DOT__accepting;
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__19(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_data = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__20(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_valid = ((~ 
                                                   ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                                    >> 1U)) 
                                                  & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid) 
                                                     & (IData)(vlSelfRef.__PVT__session)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__22(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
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
                                = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U]);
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
                        = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U]);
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__24(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__transmit__DOT__advance = ((~ 
                                                 ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                                  >> 1U)) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take));
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__ack_out = 0U;
        vlSelfRef.__Vdly__xoff_out = 0U;
        vlSelfRef.__Vdly__ack_wait = 4U;
    } else if (vlSelfRef.__PVT__session) {
        if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__28(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__session = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up) {
        if (vlSelfRef.__PVT__session_start) {
            vlSelfRef.__Vdly__session = 1U;
        }
    } else {
        vlSelfRef.__Vdly__session = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__32(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__32\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_then = vlSelfRef.__PVT__expected;
    vlSelfRef.__Vdly__session_then = vlSelfRef.__PVT__session_cells;
    vlSelfRef.__Vdly__pending_then = vlSelfRef.__PVT__pending_words;
    vlSelfRef.__Vdly__write_free = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))
                                     ? (0x000003ffU 
                                        & ((IData)(0x0200U) 
                                           - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_used)))
                                     : 0U);
}

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*6:0*/ __Vtableidx3;
    __Vtableidx3 = 0;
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
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_room));
    __Vtableidx3 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx3];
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

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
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
    __VdfgRegularize_h6e95ff9d_0_33 = (0x0000ffffU 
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
    __VdfgRegularize_h6e95ff9d_0_34 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_33), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_33) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_35 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_34), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_34) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_36 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_35), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_35) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_38 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_37), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_37) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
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
    __VdfgRegularize_h6e95ff9d_0_40 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_39), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_39) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_41 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_40), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_40) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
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

void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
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
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid));
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.tx_data[0U]))) 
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
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up) 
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
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    __VdfgRegularize_h6e95ff9d_0_113 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_112), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_112) 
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
    __VdfgRegularize_h6e95ff9d_0_114 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_113), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_113) 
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
    __VdfgRegularize_h6e95ff9d_0_115 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_114), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_114) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_117 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_116), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_116) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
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
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_118), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_118) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                  >> 1U));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__2(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__PVT__registers__DOT__bank_write) {
        vlSelfRef.__VdlyVal__registers__DOT__bank__v0 
            = (vlSelfRef.__PVT__registers__DOT__value 
               + (IData)(vlSelfRef.__PVT__registers__DOT__amount));
        vlSelfRef.__VdlyDim0__registers__DOT__bank__v0 
            = vlSelfRef.__PVT__registers__DOT__bank_write_address;
        vlSelfRef.__VdlySet__registers__DOT__bank__v0 = 1U;
    }
    vlSelfRef.__Vdly__ack_new = (0U != (IData)(vlSelfRef.__PVT__ack_offset));
    if (vlSelfRef.__PVT__transmit__DOT__time_start) {
        vlSelfRef.__Vdly__transmit__DOT__body[0U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U];
        vlSelfRef.__Vdly__transmit__DOT__body[1U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U];
        vlSelfRef.__Vdly__transmit__DOT__body[2U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U];
        vlSelfRef.__Vdly__transmit__DOT__body[3U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U];
    }
    vlSelfRef.__Vdly__reg_read_data = ((1U & ((~ (IData)(vlSelfRef.__PVT__registers__DOT__reading)) 
                                              | (0U 
                                                 == (IData)(vlSelfRef.__PVT__registers__DOT__mode))))
                                        ? 0U : vlSelfRef.__PVT__registers__DOT__bank_read_data);
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_k = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k;
        vlSelfRef.__Vdly__receive__DOT__pair_error 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error;
    }
    vlSelfRef.__Vdly__ack_passes_next = ((IData)(vlSelfRef.__PVT__ack_offset) 
                                         > (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__next_sequence) 
                                               - (IData)(vlSelfRef.__PVT__acked))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__3(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__VdlySet__registers__DOT__pending__v0 = 1U;
        vlSelfRef.__Vdly__down_count = 0U;
        vlSelfRef.__Vdly__settle_count = 0U;
        vlSelfRef.__Vdly__session_cells = 0U;
        vlSelfRef.__Vdly__expected = 0U;
        vlSelfRef.__Vdly__pending_words = 0U;
        vlSelfRef.__Vdly__next_sequence = 0U;
        vlSelfRef.__Vdly__top = 0U;
        vlSelfRef.__Vdly__replay_timer = 0U;
        vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        vlSelfRef.__Vdly__registers__DOT__mode = 0U;
        vlSelfRef.__Vdly__registers__DOT__step = 0U;
        vlSelfRef.__Vdly__registers__DOT__clear_waiting = 0U;
        vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        vlSelfRef.__Vdly__sync_pending = 0U;
        vlSelfRef.__Vdly__rewind_pending = 0U;
        vlSelfRef.__Vdly__reported_ack = 0U;
    } else {
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (0U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v6 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v6 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[0U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[0U] 
                         + (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v7 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v7 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (1U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 1U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v8 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v8 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[1U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[1U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 1U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v9 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v9 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (2U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 2U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v10 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v10 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[2U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[2U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 2U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v11 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v11 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (3U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 3U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v12 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v12 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[3U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[3U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 3U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v13 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v13 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (4U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 4U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v14 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v14 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[4U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[4U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 4U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v15 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v15 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (5U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 5U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v16 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v16 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[5U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[5U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 5U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v17 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v17 = 1U;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__session_start)))) {
                if ((1U & (~ (IData)(vlSelfRef.__PVT__session)))) {
                    vlSelfRef.__Vdly__down_count = 
                        (0x0000007fU & ((IData)(1U) 
                                        + (IData)(vlSelfRef.__PVT__down_count)));
                }
            }
        } else {
            vlSelfRef.__Vdly__down_count = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__settled)))) {
                vlSelfRef.__Vdly__settle_count = (0x0000000fU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__settle_count)));
            }
            if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
                vlSelfRef.__Vdly__session_cells = 0U;
                vlSelfRef.__Vdly__expected = vlSelfRef.__PVT__ack_out;
            } else if (vlSelfRef.__PVT__frame_accepted) {
                if ((0x40U != (IData)(vlSelfRef.__PVT__session_cells))) {
                    vlSelfRef.__Vdly__session_cells 
                        = (0x0000007fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__session_cells)));
                }
                vlSelfRef.__Vdly__expected = (0x0000007fU 
                                              & ((IData)(1U) 
                                                 + (IData)(vlSelfRef.__PVT__expected)));
            }
            if (vlSelfRef.__PVT__frame_start) {
                if (((IData)(vlSelfRef.__PVT__next_sequence) 
                     == (IData)(vlSelfRef.__PVT__top))) {
                    vlSelfRef.__Vdly__top = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__top)));
                }
            }
            if (vlSelfRef.__PVT__replay) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__acked;
            } else if (vlSelfRef.__PVT__ack_passes) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__ack_seen_value;
            } else if (vlSelfRef.__PVT__frame_start) {
                vlSelfRef.__Vdly__next_sequence = (0x0000007fU 
                                                   & ((IData)(1U) 
                                                      + (IData)(vlSelfRef.__PVT__next_sequence)));
            }
            vlSelfRef.__Vdly__replay_timer = ((((((IData)(vlSelfRef.__PVT__acked) 
                                                  == (IData)(vlSelfRef.__PVT__top)) 
                                                 | (IData)(vlSelfRef.__PVT__xoff_in)) 
                                                | (IData)(vlSelfRef.__PVT__ack_moves)) 
                                               | (IData)(vlSelfRef.__PVT__replay))
                                               ? 0U
                                               : (0x000001ffU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__replay_timer))));
        } else {
            vlSelfRef.__Vdly__settle_count = 0U;
            vlSelfRef.__Vdly__session_cells = 0U;
            vlSelfRef.__Vdly__expected = 0U;
            vlSelfRef.__Vdly__next_sequence = 0U;
            vlSelfRef.__Vdly__top = 0U;
            vlSelfRef.__Vdly__replay_timer = 0U;
        }
        if ((((IData)(vlSelfRef.rx_write_commit) | (IData)(vlSelfRef.rx_write_abort)) 
             | (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)))) {
            vlSelfRef.__Vdly__pending_words = 0U;
        } else if (((IData)(vlSelfRef.rx_write_valid) 
                    & (IData)(vlSelfRef.rx_write_ready))) {
            vlSelfRef.__Vdly__pending_words = (0x0000000fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__pending_words)));
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid) {
            if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                vlSelfRef.__Vdly__transmit__DOT__time_done = 1U;
            }
        } else {
            vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_snapshot) 
             & (0U != (IData)(vlSelfRef.__PVT__registers__DOT__mode)))) {
            vlSelfRef.__Vdly__registers__DOT__mode = 2U;
            vlSelfRef.__Vdly__registers__DOT__step = 0U;
            vlSelfRef.__Vdly__registers__DOT__clear_waiting 
                = vlSymsp->TOP.tb_link_queue__DOT__link_snapshot_clear;
            vlSelfRef.__Vdly__registers__DOT__settle = 1U;
        } else if (vlSelfRef.__PVT__registers__DOT__visit) {
            if (vlSelfRef.__PVT__registers__DOT__visit_last) {
                vlSelfRef.__Vdly__registers__DOT__step = 0U;
                vlSelfRef.__Vdly__registers__DOT__mode 
                    = (((2U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                        & (IData)(vlSelfRef.__PVT__registers__DOT__clear_waiting))
                        ? 3U : 1U);
            } else {
                vlSelfRef.__Vdly__registers__DOT__step 
                    = (0x0000000fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__registers__DOT__step)));
            }
        } else {
            vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        }
        if (((IData)(vlSelfRef.pointer_valid) & (IData)(vlSelfRef.pointer_ready))) {
            if ((2U == (3U & ((IData)(vlSelfRef.pointer_data) 
                              >> 0x0eU)))) {
                vlSelfRef.__Vdly__sync_pending = 0U;
            } else {
                vlSelfRef.__Vdly__rewind_pending = 0U;
            }
            vlSelfRef.__Vdly__reported_ack = vlSelfRef.__PVT__acked;
        }
        if (vlSelfRef.__PVT__replay) {
            vlSelfRef.__Vdly__rewind_pending = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__session_start) 
             | ((IData)(vlSelfRef.__PVT__flushed) & 
                (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state))))) {
            vlSelfRef.__Vdly__sync_pending = 1U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
            vlSelfRef.__Vdly__reported_ack = 0U;
        }
        if ((1U & ((~ (IData)(vlSelfRef.__PVT__session)) 
                   & (~ (IData)(vlSelfRef.__PVT__session_start))))) {
            vlSelfRef.__Vdly__sync_pending = 0U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
        }
    }
    vlSelfRef.__Vdly__replayed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                            >> 1U))) 
                                  && (IData)(vlSelfRef.__PVT__replay));
    vlSelfRef.__Vdly__reg_done = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                      >> 1U)) & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__Vdly__cell_ready = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                        >> 1U)) & (
                                                   ((((((IData)(vlSelfRef.__PVT__head_wanted) 
                                                        & (0U 
                                                           != 
                                                           (3U 
                                                            & (((0U 
                                                                 == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state))
                                                                 ? 
                                                                (0x0000001fU 
                                                                 & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__tx_fifo__DOT__commit_at_read) 
                                                                     - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__tx_fifo__DOT__fetch_pointer)) 
                                                                    + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__tx_fifo__DOT__output_valid)))
                                                                 : 0U) 
                                                               >> 3U)))) 
                                                       & (~ (IData)(vlSelfRef.__PVT__xoff_in))) 
                                                      & (~ (IData)(vlSelfRef.tx_ready))) 
                                                     & (~ (IData)(vlSelfRef.__PVT__frame_start))) 
                                                    & (~ (IData)(vlSelfRef.__PVT__replay))) 
                                                   & (~ (IData)(vlSelfRef.__PVT__ack_passes))));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__7(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__bank_write = 
        ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
             >> 1U)) & (IData)(vlSelfRef.__PVT__registers__DOT__visit));
    vlSelfRef.__Vdly__flushed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                           >> 1U))) 
                                 && (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state)));
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__xoff_in = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_seen) {
            vlSelfRef.__Vdly__xoff_in = vlSelfRef.__PVT__ack_seen_xoff;
        }
    } else {
        vlSelfRef.__Vdly__xoff_in = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__10(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__acked = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_valid) {
            vlSelfRef.__Vdly__acked = vlSelfRef.__PVT__ack_seen_value;
        }
    } else {
        vlSelfRef.__Vdly__acked = 0U;
    }
    vlSelfRef.__Vdly__ack_seen = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                            >> 1U))) 
                                  && ((IData)(vlSelfRef.__PVT__session) 
                                      & (IData)(vlSelfRef.__PVT__header_valid)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__16(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__receive__DOT__state = 0U;
        vlSelfRef.__Vdly__receive__DOT__index = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        vlSelfRef.__Vdly__receive__DOT__sequence_ok = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_ack = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_xoff = 0U;
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__header_xoff = 0U;
        vlSelfRef.__Vdly__header_ack = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
    } else {
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        if (vlSelfRef.__PVT__receive__DOT__crc_second) {
            vlSelfRef.__Vdly__receive__DOT__crc = vlSelfRef.__PVT__receive__DOT__crc_next;
        }
        if (((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
             & (~ (IData)(vlSelfRef.rx_write_ready)))) {
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if (vlSelfRef.__PVT__receive__DOT__pair_valid) {
                if (vlSelfRef.__PVT__receive__DOT__frame_cut) {
                    vlSelfRef.__Vdly__crc_error = 1U;
                    vlSelfRef.__Vdly__rx_write_abort 
                        = vlSelfRef.__PVT__receive__DOT__accepting;
                    vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                }
                if (((IData)(vlSelfRef.__PVT__receive__DOT__is_scf) 
                     | ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                        & (0xf7f7U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data))))) {
                    vlSelfRef.__Vdly__receive__DOT__state 
                        = ((IData)(vlSelfRef.__PVT__receive__DOT__is_scf)
                            ? 2U : 3U);
                    vlSelfRef.__Vdly__receive__DOT__index = 1U;
                    vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
                } else if (((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                            & (0xbcbcU == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 1U;
                } else if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__state))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                    if (((IData)(vlSelfRef.__PVT__receive__DOT__is_data) 
                         & ((0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                            >> 8U)) 
                            == (0x000000ffU & (~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))))) {
                        vlSelfRef.__Vdly__header_valid = 1U;
                        vlSelfRef.__Vdly__header_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U));
                        vlSelfRef.__Vdly__header_ack 
                            = (0x0000007fU & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data));
                    }
                } else if (((3U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((9U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        vlSelfRef.__Vdly__time_receive_valid 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               == (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                        vlSelfRef.__Vdly__crc_error 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               != (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else if (((2U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__frame_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 0x0000000fU));
                        vlSelfRef.__Vdly__receive__DOT__frame_ack 
                            = (0x0000007fU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              >> 8U));
                        vlSelfRef.__Vdly__receive__DOT__sequence_ok 
                            = ((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                   >> 7U)) & ((0x0000007fU 
                                               & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                              == (IData)(vlSelfRef.__PVT__expected)));
                        vlSelfRef.__Vdly__receive__DOT__accepting 
                            = ((((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U)) & ((0x0000007fU 
                                                 & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                                == (IData)(vlSelfRef.__PVT__expected))) 
                                & (0U != (0x0000007fU 
                                          & ((IData)(vlSelfRef.__PVT__write_free) 
                                             >> 3U)))) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((((2U <= (IData)(vlSelfRef.__PVT__receive__DOT__index)) 
                          & (0x22U > (IData)(vlSelfRef.__PVT__receive__DOT__index))) 
                         & (1U == (3U & (IData)(vlSelfRef.__PVT__receive__DOT__index))))) {
                        vlSelfRef.__Vdly__rx_write_valid 
                            = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((0x22U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        if ((((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              << 8U)) 
                              | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                >> 8U))) 
                             == (IData)(vlSelfRef.__PVT__receive__DOT__crc))) {
                            vlSelfRef.__Vdly__header_valid = 1U;
                            vlSelfRef.__Vdly__header_xoff 
                                = vlSelfRef.__PVT__receive__DOT__frame_xoff;
                            vlSelfRef.__Vdly__header_ack 
                                = vlSelfRef.__PVT__receive__DOT__frame_ack;
                            vlSelfRef.__Vdly__frame_accepted 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_commit 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_abort 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (~ (IData)(vlSelfRef.rx_write_ready)));
                            vlSelfRef.__Vdly__sequence_drop 
                                = (1U & (~ (IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok)));
                            vlSelfRef.__Vdly__full_drop 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok) 
                                   & (~ ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                         & (IData)(vlSelfRef.rx_write_ready))));
                        } else {
                            vlSelfRef.__Vdly__crc_error = 1U;
                            vlSelfRef.__Vdly__rx_write_abort 
                                = vlSelfRef.__PVT__receive__DOT__accepting;
                        }
                        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__receive__DOT__state = 0U;
            vlSelfRef.__Vdly__rx_write_abort = vlSelfRef.__PVT__receive__DOT__accepting;
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__19(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_data = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__20(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_valid = ((~ 
                                                   ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                                    >> 1U)) 
                                                  & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid) 
                                                     & (IData)(vlSelfRef.__PVT__session)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__22(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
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
                                = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U]);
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
                        = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U]);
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__24(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__transmit__DOT__advance = ((~ 
                                                 ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                                  >> 1U)) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take));
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__ack_out = 0U;
        vlSelfRef.__Vdly__xoff_out = 0U;
        vlSelfRef.__Vdly__ack_wait = 4U;
    } else if (vlSelfRef.__PVT__session) {
        if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__28(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__session = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up) {
        if (vlSelfRef.__PVT__session_start) {
            vlSelfRef.__Vdly__session = 1U;
        }
    } else {
        vlSelfRef.__Vdly__session = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__32(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__32\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_then = vlSelfRef.__PVT__expected;
    vlSelfRef.__Vdly__session_then = vlSelfRef.__PVT__session_cells;
    vlSelfRef.__Vdly__pending_then = vlSelfRef.__PVT__pending_words;
    vlSelfRef.__Vdly__write_free = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))
                                     ? (0x000003ffU 
                                        & ((IData)(0x0200U) 
                                           - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_used)))
                                     : 0U);
}

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*6:0*/ __Vtableidx4;
    __Vtableidx4 = 0;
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
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_room));
    __Vtableidx4 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx4];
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

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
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
    __VdfgRegularize_h6e95ff9d_0_48 = (0x0000ffffU 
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
    __VdfgRegularize_h6e95ff9d_0_49 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_48), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_48) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_50 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_49), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_49) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_51 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_50), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_50) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_53 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_52), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_52) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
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
    __VdfgRegularize_h6e95ff9d_0_55 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_54), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_54) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_56 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_55), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_55) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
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

void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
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
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid));
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.tx_data[0U]))) 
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
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up) 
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
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    __VdfgRegularize_h6e95ff9d_0_120 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_119), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_119) 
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
    __VdfgRegularize_h6e95ff9d_0_121 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_120), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_120) 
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
    __VdfgRegularize_h6e95ff9d_0_122 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_121), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_121) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_124 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_123), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_123) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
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
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_125), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_125) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                  >> 2U));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__PVT__registers__DOT__bank_write) {
        vlSelfRef.__VdlyVal__registers__DOT__bank__v0 
            = (vlSelfRef.__PVT__registers__DOT__value 
               + (IData)(vlSelfRef.__PVT__registers__DOT__amount));
        vlSelfRef.__VdlyDim0__registers__DOT__bank__v0 
            = vlSelfRef.__PVT__registers__DOT__bank_write_address;
        vlSelfRef.__VdlySet__registers__DOT__bank__v0 = 1U;
    }
    vlSelfRef.__Vdly__ack_new = (0U != (IData)(vlSelfRef.__PVT__ack_offset));
    if (vlSelfRef.__PVT__transmit__DOT__time_start) {
        vlSelfRef.__Vdly__transmit__DOT__body[0U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U];
        vlSelfRef.__Vdly__transmit__DOT__body[1U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U];
        vlSelfRef.__Vdly__transmit__DOT__body[2U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U];
        vlSelfRef.__Vdly__transmit__DOT__body[3U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U];
    }
    vlSelfRef.__Vdly__reg_read_data = ((1U & ((~ (IData)(vlSelfRef.__PVT__registers__DOT__reading)) 
                                              | (0U 
                                                 == (IData)(vlSelfRef.__PVT__registers__DOT__mode))))
                                        ? 0U : vlSelfRef.__PVT__registers__DOT__bank_read_data);
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_k = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k;
        vlSelfRef.__Vdly__receive__DOT__pair_error 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error;
    }
    vlSelfRef.__Vdly__ack_passes_next = ((IData)(vlSelfRef.__PVT__ack_offset) 
                                         > (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__next_sequence) 
                                               - (IData)(vlSelfRef.__PVT__acked))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__3(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__VdlySet__registers__DOT__pending__v0 = 1U;
        vlSelfRef.__Vdly__down_count = 0U;
        vlSelfRef.__Vdly__settle_count = 0U;
        vlSelfRef.__Vdly__session_cells = 0U;
        vlSelfRef.__Vdly__expected = 0U;
        vlSelfRef.__Vdly__pending_words = 0U;
        vlSelfRef.__Vdly__next_sequence = 0U;
        vlSelfRef.__Vdly__top = 0U;
        vlSelfRef.__Vdly__replay_timer = 0U;
        vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        vlSelfRef.__Vdly__registers__DOT__mode = 0U;
        vlSelfRef.__Vdly__registers__DOT__step = 0U;
        vlSelfRef.__Vdly__registers__DOT__clear_waiting = 0U;
        vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        vlSelfRef.__Vdly__sync_pending = 0U;
        vlSelfRef.__Vdly__rewind_pending = 0U;
        vlSelfRef.__Vdly__reported_ack = 0U;
    } else {
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (0U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v6 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v6 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[0U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[0U] 
                         + (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v7 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v7 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (1U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 1U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v8 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v8 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[1U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[1U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 1U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v9 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v9 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (2U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 2U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v10 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v10 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[2U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[2U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 2U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v11 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v11 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (3U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 3U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v12 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v12 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[3U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[3U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 3U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v13 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v13 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (4U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 4U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v14 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v14 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[4U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[4U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 4U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v15 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v15 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (5U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 5U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v16 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v16 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[5U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[5U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 5U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v17 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v17 = 1U;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__session_start)))) {
                if ((1U & (~ (IData)(vlSelfRef.__PVT__session)))) {
                    vlSelfRef.__Vdly__down_count = 
                        (0x0000007fU & ((IData)(1U) 
                                        + (IData)(vlSelfRef.__PVT__down_count)));
                }
            }
        } else {
            vlSelfRef.__Vdly__down_count = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__settled)))) {
                vlSelfRef.__Vdly__settle_count = (0x0000000fU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__settle_count)));
            }
            if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
                vlSelfRef.__Vdly__session_cells = 0U;
                vlSelfRef.__Vdly__expected = vlSelfRef.__PVT__ack_out;
            } else if (vlSelfRef.__PVT__frame_accepted) {
                if ((0x40U != (IData)(vlSelfRef.__PVT__session_cells))) {
                    vlSelfRef.__Vdly__session_cells 
                        = (0x0000007fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__session_cells)));
                }
                vlSelfRef.__Vdly__expected = (0x0000007fU 
                                              & ((IData)(1U) 
                                                 + (IData)(vlSelfRef.__PVT__expected)));
            }
            if (vlSelfRef.__PVT__frame_start) {
                if (((IData)(vlSelfRef.__PVT__next_sequence) 
                     == (IData)(vlSelfRef.__PVT__top))) {
                    vlSelfRef.__Vdly__top = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__top)));
                }
            }
            if (vlSelfRef.__PVT__replay) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__acked;
            } else if (vlSelfRef.__PVT__ack_passes) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__ack_seen_value;
            } else if (vlSelfRef.__PVT__frame_start) {
                vlSelfRef.__Vdly__next_sequence = (0x0000007fU 
                                                   & ((IData)(1U) 
                                                      + (IData)(vlSelfRef.__PVT__next_sequence)));
            }
            vlSelfRef.__Vdly__replay_timer = ((((((IData)(vlSelfRef.__PVT__acked) 
                                                  == (IData)(vlSelfRef.__PVT__top)) 
                                                 | (IData)(vlSelfRef.__PVT__xoff_in)) 
                                                | (IData)(vlSelfRef.__PVT__ack_moves)) 
                                               | (IData)(vlSelfRef.__PVT__replay))
                                               ? 0U
                                               : (0x000001ffU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__replay_timer))));
        } else {
            vlSelfRef.__Vdly__settle_count = 0U;
            vlSelfRef.__Vdly__session_cells = 0U;
            vlSelfRef.__Vdly__expected = 0U;
            vlSelfRef.__Vdly__next_sequence = 0U;
            vlSelfRef.__Vdly__top = 0U;
            vlSelfRef.__Vdly__replay_timer = 0U;
        }
        if ((((IData)(vlSelfRef.rx_write_commit) | (IData)(vlSelfRef.rx_write_abort)) 
             | (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)))) {
            vlSelfRef.__Vdly__pending_words = 0U;
        } else if (((IData)(vlSelfRef.rx_write_valid) 
                    & (IData)(vlSelfRef.rx_write_ready))) {
            vlSelfRef.__Vdly__pending_words = (0x0000000fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__pending_words)));
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid) {
            if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                vlSelfRef.__Vdly__transmit__DOT__time_done = 1U;
            }
        } else {
            vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_snapshot) 
             & (0U != (IData)(vlSelfRef.__PVT__registers__DOT__mode)))) {
            vlSelfRef.__Vdly__registers__DOT__mode = 2U;
            vlSelfRef.__Vdly__registers__DOT__step = 0U;
            vlSelfRef.__Vdly__registers__DOT__clear_waiting 
                = vlSymsp->TOP.tb_link_queue__DOT__link_snapshot_clear;
            vlSelfRef.__Vdly__registers__DOT__settle = 1U;
        } else if (vlSelfRef.__PVT__registers__DOT__visit) {
            if (vlSelfRef.__PVT__registers__DOT__visit_last) {
                vlSelfRef.__Vdly__registers__DOT__step = 0U;
                vlSelfRef.__Vdly__registers__DOT__mode 
                    = (((2U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                        & (IData)(vlSelfRef.__PVT__registers__DOT__clear_waiting))
                        ? 3U : 1U);
            } else {
                vlSelfRef.__Vdly__registers__DOT__step 
                    = (0x0000000fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__registers__DOT__step)));
            }
        } else {
            vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        }
        if (((IData)(vlSelfRef.pointer_valid) & (IData)(vlSelfRef.pointer_ready))) {
            if ((2U == (3U & ((IData)(vlSelfRef.pointer_data) 
                              >> 0x0eU)))) {
                vlSelfRef.__Vdly__sync_pending = 0U;
            } else {
                vlSelfRef.__Vdly__rewind_pending = 0U;
            }
            vlSelfRef.__Vdly__reported_ack = vlSelfRef.__PVT__acked;
        }
        if (vlSelfRef.__PVT__replay) {
            vlSelfRef.__Vdly__rewind_pending = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__session_start) 
             | ((IData)(vlSelfRef.__PVT__flushed) & 
                (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state))))) {
            vlSelfRef.__Vdly__sync_pending = 1U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
            vlSelfRef.__Vdly__reported_ack = 0U;
        }
        if ((1U & ((~ (IData)(vlSelfRef.__PVT__session)) 
                   & (~ (IData)(vlSelfRef.__PVT__session_start))))) {
            vlSelfRef.__Vdly__sync_pending = 0U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
        }
    }
    vlSelfRef.__Vdly__replayed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                            >> 2U))) 
                                  && (IData)(vlSelfRef.__PVT__replay));
    vlSelfRef.__Vdly__reg_done = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                      >> 2U)) & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__Vdly__cell_ready = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                        >> 2U)) & (
                                                   ((((((IData)(vlSelfRef.__PVT__head_wanted) 
                                                        & (0U 
                                                           != 
                                                           (3U 
                                                            & (((0U 
                                                                 == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state))
                                                                 ? 
                                                                (0x0000001fU 
                                                                 & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__tx_fifo__DOT__commit_at_read) 
                                                                     - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__tx_fifo__DOT__fetch_pointer)) 
                                                                    + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__tx_fifo__DOT__output_valid)))
                                                                 : 0U) 
                                                               >> 3U)))) 
                                                       & (~ (IData)(vlSelfRef.__PVT__xoff_in))) 
                                                      & (~ (IData)(vlSelfRef.tx_ready))) 
                                                     & (~ (IData)(vlSelfRef.__PVT__frame_start))) 
                                                    & (~ (IData)(vlSelfRef.__PVT__replay))) 
                                                   & (~ (IData)(vlSelfRef.__PVT__ack_passes))));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__7(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__bank_write = 
        ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
             >> 2U)) & (IData)(vlSelfRef.__PVT__registers__DOT__visit));
    vlSelfRef.__Vdly__flushed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                           >> 2U))) 
                                 && (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__tx_fifo__DOT__read_state)));
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__xoff_in = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_seen) {
            vlSelfRef.__Vdly__xoff_in = vlSelfRef.__PVT__ack_seen_xoff;
        }
    } else {
        vlSelfRef.__Vdly__xoff_in = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__10(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__acked = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_valid) {
            vlSelfRef.__Vdly__acked = vlSelfRef.__PVT__ack_seen_value;
        }
    } else {
        vlSelfRef.__Vdly__acked = 0U;
    }
    vlSelfRef.__Vdly__ack_seen = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                            >> 2U))) 
                                  && ((IData)(vlSelfRef.__PVT__session) 
                                      & (IData)(vlSelfRef.__PVT__header_valid)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__16(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__receive__DOT__state = 0U;
        vlSelfRef.__Vdly__receive__DOT__index = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        vlSelfRef.__Vdly__receive__DOT__sequence_ok = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_ack = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_xoff = 0U;
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__header_xoff = 0U;
        vlSelfRef.__Vdly__header_ack = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
    } else {
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        if (vlSelfRef.__PVT__receive__DOT__crc_second) {
            vlSelfRef.__Vdly__receive__DOT__crc = vlSelfRef.__PVT__receive__DOT__crc_next;
        }
        if (((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
             & (~ (IData)(vlSelfRef.rx_write_ready)))) {
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if (vlSelfRef.__PVT__receive__DOT__pair_valid) {
                if (vlSelfRef.__PVT__receive__DOT__frame_cut) {
                    vlSelfRef.__Vdly__crc_error = 1U;
                    vlSelfRef.__Vdly__rx_write_abort 
                        = vlSelfRef.__PVT__receive__DOT__accepting;
                    vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                }
                if (((IData)(vlSelfRef.__PVT__receive__DOT__is_scf) 
                     | ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                        & (0xf7f7U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data))))) {
                    vlSelfRef.__Vdly__receive__DOT__state 
                        = ((IData)(vlSelfRef.__PVT__receive__DOT__is_scf)
                            ? 2U : 3U);
                    vlSelfRef.__Vdly__receive__DOT__index = 1U;
                    vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
                } else if (((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                            & (0xbcbcU == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 1U;
                } else if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__state))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                    if (((IData)(vlSelfRef.__PVT__receive__DOT__is_data) 
                         & ((0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                            >> 8U)) 
                            == (0x000000ffU & (~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))))) {
                        vlSelfRef.__Vdly__header_valid = 1U;
                        vlSelfRef.__Vdly__header_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U));
                        vlSelfRef.__Vdly__header_ack 
                            = (0x0000007fU & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data));
                    }
                } else if (((3U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((9U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        vlSelfRef.__Vdly__time_receive_valid 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               == (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                        vlSelfRef.__Vdly__crc_error 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               != (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else if (((2U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__frame_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 0x0000000fU));
                        vlSelfRef.__Vdly__receive__DOT__frame_ack 
                            = (0x0000007fU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              >> 8U));
                        vlSelfRef.__Vdly__receive__DOT__sequence_ok 
                            = ((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                   >> 7U)) & ((0x0000007fU 
                                               & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                              == (IData)(vlSelfRef.__PVT__expected)));
                        vlSelfRef.__Vdly__receive__DOT__accepting 
                            = ((((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U)) & ((0x0000007fU 
                                                 & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                                == (IData)(vlSelfRef.__PVT__expected))) 
                                & (0U != (0x0000007fU 
                                          & ((IData)(vlSelfRef.__PVT__write_free) 
                                             >> 3U)))) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((((2U <= (IData)(vlSelfRef.__PVT__receive__DOT__index)) 
                          & (0x22U > (IData)(vlSelfRef.__PVT__receive__DOT__index))) 
                         & (1U == (3U & (IData)(vlSelfRef.__PVT__receive__DOT__index))))) {
                        vlSelfRef.__Vdly__rx_write_valid 
                            = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((0x22U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        if ((((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              << 8U)) 
                              | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                >> 8U))) 
                             == (IData)(vlSelfRef.__PVT__receive__DOT__crc))) {
                            vlSelfRef.__Vdly__header_valid = 1U;
                            vlSelfRef.__Vdly__header_xoff 
                                = vlSelfRef.__PVT__receive__DOT__frame_xoff;
                            vlSelfRef.__Vdly__header_ack 
                                = vlSelfRef.__PVT__receive__DOT__frame_ack;
                            vlSelfRef.__Vdly__frame_accepted 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_commit 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_abort 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (~ (IData)(vlSelfRef.rx_write_ready)));
                            vlSelfRef.__Vdly__sequence_drop 
                                = (1U & (~ (IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok)));
                            vlSelfRef.__Vdly__full_drop 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok) 
                                   & (~ ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                         & (IData)(vlSelfRef.rx_write_ready))));
                        } else {
                            vlSelfRef.__Vdly__crc_error = 1U;
                            vlSelfRef.__Vdly__rx_write_abort 
                                = vlSelfRef.__PVT__receive__DOT__accepting;
                        }
                        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__receive__DOT__state = 0U;
            vlSelfRef.__Vdly__rx_write_abort = vlSelfRef.__PVT__receive__DOT__accepting;
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__19(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_data = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__20(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__receive__DOT__pair_valid = ((~ 
                                                   ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                                    >> 2U)) 
                                                  & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid) 
                                                     & (IData)(vlSelfRef.__PVT__session)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__22(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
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
                                = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U]);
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
                        = (0x0000007fU & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U]);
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__24(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__transmit__DOT__advance = ((~ 
                                                 ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                                                  >> 2U)) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take));
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__ack_out = 0U;
        vlSelfRef.__Vdly__xoff_out = 0U;
        vlSelfRef.__Vdly__ack_wait = 4U;
    } else if (vlSelfRef.__PVT__session) {
        if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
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

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__28(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset))) {
        vlSelfRef.__Vdly__session = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up) {
        if (vlSelfRef.__PVT__session_start) {
            vlSelfRef.__Vdly__session = 1U;
        }
    } else {
        vlSelfRef.__Vdly__session = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__32(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__32\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__expected_then = vlSelfRef.__PVT__expected;
    vlSelfRef.__Vdly__session_then = vlSelfRef.__PVT__session_cells;
    vlSelfRef.__Vdly__pending_then = vlSelfRef.__PVT__pending_words;
    vlSelfRef.__Vdly__write_free = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))
                                     ? (0x000003ffU 
                                        & ((IData)(0x0200U) 
                                           - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_used)))
                                     : 0U);
}

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*6:0*/ __Vtableidx5;
    __Vtableidx5 = 0;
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
    vlSelfRef.pointer_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_state)) 
                               & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__pointer_fifo__DOT__write_room));
    vlSelfRef.rx_write_ready = ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state)) 
                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_room));
    __Vtableidx5 = vlSelfRef.__PVT__fifo_cells;
    vlSelfRef.__PVT__xoff_below = Vtb_link_queue__ConstPool__TABLE_h827c2f53_0
        [__Vtableidx5];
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

void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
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
    __VdfgRegularize_h6e95ff9d_0_63 = (0x0000ffffU 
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
    __VdfgRegularize_h6e95ff9d_0_64 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_63), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_63) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 6U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_65 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_64), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_64) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 5U)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_66 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_65), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_65) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_68 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_67), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_67) 
                                                >> 0x0000000fU) 
                                               ^ ((IData)(vlSelfRef.tx_pair_data) 
                                                  >> 2U)))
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
    __VdfgRegularize_h6e95ff9d_0_70 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_69), 1U) 
                                          ^ ((1U & 
                                              (((IData)(__VdfgRegularize_h6e95ff9d_0_69) 
                                                >> 0x0000000fU) 
                                               ^ (IData)(vlSelfRef.tx_pair_data)))
                                              ? 0x1021U
                                              : 0U)));
    __VdfgRegularize_h6e95ff9d_0_71 = (0x0000ffffU 
                                       & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_70), 1U) 
                                          ^ ((0x00008000U 
                                              & ((IData)(__VdfgRegularize_h6e95ff9d_0_70) 
                                                 ^ (IData)(vlSelfRef.tx_pair_data)))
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

void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*7:0*/ receive__DOT____Vcellinp__frame_crc__stream;
    receive__DOT____Vcellinp__frame_crc__stream = 0;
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
         & (IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid));
    vlSelfRef.__PVT__head_wanted = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_valid) 
                                    & ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U] 
                                        >> 7U) & ((0x0000007fU 
                                                   & vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[2U]) 
                                                  == (IData)(vlSelfRef.__PVT__next_sequence))));
    vlSelfRef.transmit__DOT____VdfgRegularize_h5930731e_0_1 
        = ((((QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[1U])) 
             << 0x00000020U) | (QData)((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.tx_data[0U]))) 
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
    vlSelfRef.__PVT__session_start = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up) 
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
    vlSelfRef.__PVT__ack_passes = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                   & ((IData)(vlSelfRef.__PVT__replayed)
                                       ? (IData)(vlSelfRef.__PVT__ack_new)
                                       : (IData)(vlSelfRef.__PVT__ack_passes_next)));
    vlSelfRef.__PVT__ack_moves = ((IData)(vlSelfRef.__PVT__ack_valid) 
                                  & (IData)(vlSelfRef.__PVT__ack_new));
    __VdfgRegularize_h6e95ff9d_0_127 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_126), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_126) 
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
    __VdfgRegularize_h6e95ff9d_0_128 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_127), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_127) 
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
    __VdfgRegularize_h6e95ff9d_0_129 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_128), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_128) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 4U)))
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
    __VdfgRegularize_h6e95ff9d_0_131 = (0x0000ffffU 
                                        & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_130), 1U) 
                                           ^ ((1U & 
                                               (((IData)(__VdfgRegularize_h6e95ff9d_0_130) 
                                                 >> 0x0000000fU) 
                                                ^ ((IData)(receive__DOT____Vcellinp__frame_crc__stream) 
                                                   >> 2U)))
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
    vlSelfRef.__PVT__receive__DOT__crc_next = (0x0000ffffU 
                                               & (VL_SHIFTL_III(16,16,32, (IData)(__VdfgRegularize_h6e95ff9d_0_132), 1U) 
                                                  ^ 
                                                  ((1U 
                                                    & (((IData)(__VdfgRegularize_h6e95ff9d_0_132) 
                                                        >> 0x0000000fU) 
                                                       ^ (IData)(receive__DOT____Vcellinp__frame_crc__stream)))
                                                    ? 0x1021U
                                                    : 0U)));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.link_reset = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                  >> 2U));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__2(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__PVT__registers__DOT__bank_write) {
        vlSelfRef.__VdlyVal__registers__DOT__bank__v0 
            = (vlSelfRef.__PVT__registers__DOT__value 
               + (IData)(vlSelfRef.__PVT__registers__DOT__amount));
        vlSelfRef.__VdlyDim0__registers__DOT__bank__v0 
            = vlSelfRef.__PVT__registers__DOT__bank_write_address;
        vlSelfRef.__VdlySet__registers__DOT__bank__v0 = 1U;
    }
    vlSelfRef.__Vdly__ack_new = (0U != (IData)(vlSelfRef.__PVT__ack_offset));
    if (vlSelfRef.__PVT__transmit__DOT__time_start) {
        vlSelfRef.__Vdly__transmit__DOT__body[0U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U];
        vlSelfRef.__Vdly__transmit__DOT__body[1U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U];
        vlSelfRef.__Vdly__transmit__DOT__body[2U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U];
        vlSelfRef.__Vdly__transmit__DOT__body[3U] = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U];
    }
    vlSelfRef.__Vdly__reg_read_data = ((1U & ((~ (IData)(vlSelfRef.__PVT__registers__DOT__reading)) 
                                              | (0U 
                                                 == (IData)(vlSelfRef.__PVT__registers__DOT__mode))))
                                        ? 0U : vlSelfRef.__PVT__registers__DOT__bank_read_data);
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid) {
        vlSelfRef.__Vdly__receive__DOT__pair_k = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k;
        vlSelfRef.__Vdly__receive__DOT__pair_error 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error;
    }
    vlSelfRef.__Vdly__ack_passes_next = ((IData)(vlSelfRef.__PVT__ack_offset) 
                                         > (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__next_sequence) 
                                               - (IData)(vlSelfRef.__PVT__acked))));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__3(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__VdlySet__registers__DOT__pending__v0 = 1U;
        vlSelfRef.__Vdly__down_count = 0U;
        vlSelfRef.__Vdly__settle_count = 0U;
        vlSelfRef.__Vdly__session_cells = 0U;
        vlSelfRef.__Vdly__expected = 0U;
        vlSelfRef.__Vdly__pending_words = 0U;
        vlSelfRef.__Vdly__next_sequence = 0U;
        vlSelfRef.__Vdly__top = 0U;
        vlSelfRef.__Vdly__replay_timer = 0U;
        vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        vlSelfRef.__Vdly__registers__DOT__mode = 0U;
        vlSelfRef.__Vdly__registers__DOT__step = 0U;
        vlSelfRef.__Vdly__registers__DOT__clear_waiting = 0U;
        vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        vlSelfRef.__Vdly__sync_pending = 0U;
        vlSelfRef.__Vdly__rewind_pending = 0U;
        vlSelfRef.__Vdly__reported_ack = 0U;
    } else {
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (0U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v6 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v6 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[0U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[0U] 
                         + (1U & (IData)(vlSelfRef.__PVT__registers__DOT__events))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v7 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v7 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (1U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 1U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v8 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v8 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[1U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[1U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 1U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v9 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v9 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (2U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 2U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v10 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v10 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[2U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[2U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 2U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v11 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v11 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (3U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 3U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v12 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v12 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[3U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[3U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 3U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v13 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v13 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (4U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 4U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v14 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v14 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[4U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[4U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 4U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v15 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v15 = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__registers__DOT__consume) 
             & (5U == (7U & (IData)(vlSelfRef.__PVT__registers__DOT__step))))) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__0 
                = (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                         >> 5U));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v16 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__0;
            vlSelfRef.__VdlySet__registers__DOT__pending__v16 = 1U;
        } else if ((7U != vlSelfRef.__PVT__registers__DOT__pending[5U])) {
            vlSelfRef.registers__DOT____Vlvbound_hc5308843__1 
                = (7U & (vlSelfRef.__PVT__registers__DOT__pending[5U] 
                         + (1U & ((IData)(vlSelfRef.__PVT__registers__DOT__events) 
                                  >> 5U))));
            vlSelfRef.__VdlyVal__registers__DOT__pending__v17 
                = vlSelfRef.registers__DOT____Vlvbound_hc5308843__1;
            vlSelfRef.__VdlySet__registers__DOT__pending__v17 = 1U;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__session_start)))) {
                if ((1U & (~ (IData)(vlSelfRef.__PVT__session)))) {
                    vlSelfRef.__Vdly__down_count = 
                        (0x0000007fU & ((IData)(1U) 
                                        + (IData)(vlSelfRef.__PVT__down_count)));
                }
            }
        } else {
            vlSelfRef.__Vdly__down_count = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if ((1U & (~ (IData)(vlSelfRef.__PVT__settled)))) {
                vlSelfRef.__Vdly__settle_count = (0x0000000fU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__settle_count)));
            }
            if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
                vlSelfRef.__Vdly__session_cells = 0U;
                vlSelfRef.__Vdly__expected = vlSelfRef.__PVT__ack_out;
            } else if (vlSelfRef.__PVT__frame_accepted) {
                if ((0x40U != (IData)(vlSelfRef.__PVT__session_cells))) {
                    vlSelfRef.__Vdly__session_cells 
                        = (0x0000007fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__session_cells)));
                }
                vlSelfRef.__Vdly__expected = (0x0000007fU 
                                              & ((IData)(1U) 
                                                 + (IData)(vlSelfRef.__PVT__expected)));
            }
            if (vlSelfRef.__PVT__frame_start) {
                if (((IData)(vlSelfRef.__PVT__next_sequence) 
                     == (IData)(vlSelfRef.__PVT__top))) {
                    vlSelfRef.__Vdly__top = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__top)));
                }
            }
            if (vlSelfRef.__PVT__replay) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__acked;
            } else if (vlSelfRef.__PVT__ack_passes) {
                vlSelfRef.__Vdly__next_sequence = vlSelfRef.__PVT__ack_seen_value;
            } else if (vlSelfRef.__PVT__frame_start) {
                vlSelfRef.__Vdly__next_sequence = (0x0000007fU 
                                                   & ((IData)(1U) 
                                                      + (IData)(vlSelfRef.__PVT__next_sequence)));
            }
            vlSelfRef.__Vdly__replay_timer = ((((((IData)(vlSelfRef.__PVT__acked) 
                                                  == (IData)(vlSelfRef.__PVT__top)) 
                                                 | (IData)(vlSelfRef.__PVT__xoff_in)) 
                                                | (IData)(vlSelfRef.__PVT__ack_moves)) 
                                               | (IData)(vlSelfRef.__PVT__replay))
                                               ? 0U
                                               : (0x000001ffU 
                                                  & ((IData)(1U) 
                                                     + (IData)(vlSelfRef.__PVT__replay_timer))));
        } else {
            vlSelfRef.__Vdly__settle_count = 0U;
            vlSelfRef.__Vdly__session_cells = 0U;
            vlSelfRef.__Vdly__expected = 0U;
            vlSelfRef.__Vdly__next_sequence = 0U;
            vlSelfRef.__Vdly__top = 0U;
            vlSelfRef.__Vdly__replay_timer = 0U;
        }
        if ((((IData)(vlSelfRef.rx_write_commit) | (IData)(vlSelfRef.rx_write_abort)) 
             | (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state)))) {
            vlSelfRef.__Vdly__pending_words = 0U;
        } else if (((IData)(vlSelfRef.rx_write_valid) 
                    & (IData)(vlSelfRef.rx_write_ready))) {
            vlSelfRef.__Vdly__pending_words = (0x0000000fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__pending_words)));
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid) {
            if (vlSelfRef.__PVT__transmit__DOT__time_start) {
                vlSelfRef.__Vdly__transmit__DOT__time_done = 1U;
            }
        } else {
            vlSelfRef.__Vdly__transmit__DOT__time_done = 0U;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link_snapshot) 
             & (0U != (IData)(vlSelfRef.__PVT__registers__DOT__mode)))) {
            vlSelfRef.__Vdly__registers__DOT__mode = 2U;
            vlSelfRef.__Vdly__registers__DOT__step = 0U;
            vlSelfRef.__Vdly__registers__DOT__clear_waiting 
                = vlSymsp->TOP.tb_link_queue__DOT__link_snapshot_clear;
            vlSelfRef.__Vdly__registers__DOT__settle = 1U;
        } else if (vlSelfRef.__PVT__registers__DOT__visit) {
            if (vlSelfRef.__PVT__registers__DOT__visit_last) {
                vlSelfRef.__Vdly__registers__DOT__step = 0U;
                vlSelfRef.__Vdly__registers__DOT__mode 
                    = (((2U == (IData)(vlSelfRef.__PVT__registers__DOT__mode)) 
                        & (IData)(vlSelfRef.__PVT__registers__DOT__clear_waiting))
                        ? 3U : 1U);
            } else {
                vlSelfRef.__Vdly__registers__DOT__step 
                    = (0x0000000fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__registers__DOT__step)));
            }
        } else {
            vlSelfRef.__Vdly__registers__DOT__settle = 0U;
        }
        if (((IData)(vlSelfRef.pointer_valid) & (IData)(vlSelfRef.pointer_ready))) {
            if ((2U == (3U & ((IData)(vlSelfRef.pointer_data) 
                              >> 0x0eU)))) {
                vlSelfRef.__Vdly__sync_pending = 0U;
            } else {
                vlSelfRef.__Vdly__rewind_pending = 0U;
            }
            vlSelfRef.__Vdly__reported_ack = vlSelfRef.__PVT__acked;
        }
        if (vlSelfRef.__PVT__replay) {
            vlSelfRef.__Vdly__rewind_pending = 1U;
        }
        if (((IData)(vlSelfRef.__PVT__session_start) 
             | ((IData)(vlSelfRef.__PVT__flushed) & 
                (0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state))))) {
            vlSelfRef.__Vdly__sync_pending = 1U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
            vlSelfRef.__Vdly__reported_ack = 0U;
        }
        if ((1U & ((~ (IData)(vlSelfRef.__PVT__session)) 
                   & (~ (IData)(vlSelfRef.__PVT__session_start))))) {
            vlSelfRef.__Vdly__sync_pending = 0U;
            vlSelfRef.__Vdly__rewind_pending = 0U;
        }
    }
    vlSelfRef.__Vdly__replayed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                            >> 2U))) 
                                  && (IData)(vlSelfRef.__PVT__replay));
    vlSelfRef.__Vdly__reg_done = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                      >> 2U)) & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
    vlSelfRef.__Vdly__cell_ready = ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                        >> 2U)) & (
                                                   ((((((IData)(vlSelfRef.__PVT__head_wanted) 
                                                        & (0U 
                                                           != 
                                                           (3U 
                                                            & (((0U 
                                                                 == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state))
                                                                 ? 
                                                                (0x0000001fU 
                                                                 & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__tx_fifo__DOT__commit_at_read) 
                                                                     - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__tx_fifo__DOT__fetch_pointer)) 
                                                                    + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__tx_fifo__DOT__output_valid)))
                                                                 : 0U) 
                                                               >> 3U)))) 
                                                       & (~ (IData)(vlSelfRef.__PVT__xoff_in))) 
                                                      & (~ (IData)(vlSelfRef.tx_ready))) 
                                                     & (~ (IData)(vlSelfRef.__PVT__frame_start))) 
                                                    & (~ (IData)(vlSelfRef.__PVT__replay))) 
                                                   & (~ (IData)(vlSelfRef.__PVT__ack_passes))));
}

void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
    vlSelfRef.__PVT__registers__DOT__reading = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__link_reg_write)) 
                                                & (IData)(vlSelfRef.__PVT__registers__DOT__hit));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__7(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__bank_write = 
        ((~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
             >> 2U)) & (IData)(vlSelfRef.__PVT__registers__DOT__visit));
    vlSelfRef.__Vdly__flushed = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                           >> 2U))) 
                                 && (0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__tx_fifo__DOT__read_state)));
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__xoff_in = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_seen) {
            vlSelfRef.__Vdly__xoff_in = vlSelfRef.__PVT__ack_seen_xoff;
        }
    } else {
        vlSelfRef.__Vdly__xoff_in = 0U;
    }
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__10(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__acked = 0U;
    } else if (vlSelfRef.__PVT__session) {
        if (vlSelfRef.__PVT__ack_valid) {
            vlSelfRef.__Vdly__acked = vlSelfRef.__PVT__ack_seen_value;
        }
    } else {
        vlSelfRef.__Vdly__acked = 0U;
    }
    vlSelfRef.__Vdly__ack_seen = ((1U & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                                            >> 2U))) 
                                  && ((IData)(vlSelfRef.__PVT__session) 
                                      & (IData)(vlSelfRef.__PVT__header_valid)));
}

void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__16(Vtb_link_queue_link_framer* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset))) {
        vlSelfRef.__Vdly__receive__DOT__state = 0U;
        vlSelfRef.__Vdly__receive__DOT__index = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        vlSelfRef.__Vdly__receive__DOT__sequence_ok = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_ack = 0U;
        vlSelfRef.__Vdly__receive__DOT__frame_xoff = 0U;
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__header_xoff = 0U;
        vlSelfRef.__Vdly__header_ack = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
    } else {
        vlSelfRef.__Vdly__rx_write_valid = 0U;
        vlSelfRef.__Vdly__rx_write_commit = 0U;
        vlSelfRef.__Vdly__rx_write_abort = 0U;
        vlSelfRef.__Vdly__header_valid = 0U;
        vlSelfRef.__Vdly__frame_accepted = 0U;
        vlSelfRef.__Vdly__crc_error = 0U;
        vlSelfRef.__Vdly__sequence_drop = 0U;
        vlSelfRef.__Vdly__full_drop = 0U;
        vlSelfRef.__Vdly__time_receive_valid = 0U;
        vlSelfRef.__Vdly__receive__DOT__crc_second = 0U;
        if (vlSelfRef.__PVT__receive__DOT__crc_second) {
            vlSelfRef.__Vdly__receive__DOT__crc = vlSelfRef.__PVT__receive__DOT__crc_next;
        }
        if (((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
             & (~ (IData)(vlSelfRef.rx_write_ready)))) {
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
        if (vlSelfRef.__PVT__session) {
            if (vlSelfRef.__PVT__receive__DOT__pair_valid) {
                if (vlSelfRef.__PVT__receive__DOT__frame_cut) {
                    vlSelfRef.__Vdly__crc_error = 1U;
                    vlSelfRef.__Vdly__rx_write_abort 
                        = vlSelfRef.__PVT__receive__DOT__accepting;
                    vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                }
                if (((IData)(vlSelfRef.__PVT__receive__DOT__is_scf) 
                     | ((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                        & (0xf7f7U == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data))))) {
                    vlSelfRef.__Vdly__receive__DOT__state 
                        = ((IData)(vlSelfRef.__PVT__receive__DOT__is_scf)
                            ? 2U : 3U);
                    vlSelfRef.__Vdly__receive__DOT__index = 1U;
                    vlSelfRef.__Vdly__receive__DOT__crc = 0xffffU;
                } else if (((IData)(vlSelfRef.receive__DOT____VdfgRegularize_h6631b8f3_0_1) 
                            & (0xbcbcU == (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 1U;
                } else if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__state))) {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                    if (((IData)(vlSelfRef.__PVT__receive__DOT__is_data) 
                         & ((0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                            >> 8U)) 
                            == (0x000000ffU & (~ (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)))))) {
                        vlSelfRef.__Vdly__header_valid = 1U;
                        vlSelfRef.__Vdly__header_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U));
                        vlSelfRef.__Vdly__header_ack 
                            = (0x0000007fU & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data));
                    }
                } else if (((3U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((9U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        vlSelfRef.__Vdly__time_receive_valid 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               == (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                        vlSelfRef.__Vdly__crc_error 
                            = (((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                << 8U)) 
                                | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                  >> 8U))) 
                               != (IData)(vlSelfRef.__PVT__receive__DOT__crc));
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else if (((2U == (IData)(vlSelfRef.__PVT__receive__DOT__state)) 
                            & (IData)(vlSelfRef.__PVT__receive__DOT__is_data))) {
                    vlSelfRef.__Vdly__receive__DOT__index 
                        = (0x0000003fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.__PVT__receive__DOT__index)));
                    vlSelfRef.__Vdly__receive__DOT__crc_second = 1U;
                    if ((1U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__frame_xoff 
                            = (1U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 0x0000000fU));
                        vlSelfRef.__Vdly__receive__DOT__frame_ack 
                            = (0x0000007fU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              >> 8U));
                        vlSelfRef.__Vdly__receive__DOT__sequence_ok 
                            = ((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                   >> 7U)) & ((0x0000007fU 
                                               & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                              == (IData)(vlSelfRef.__PVT__expected)));
                        vlSelfRef.__Vdly__receive__DOT__accepting 
                            = ((((~ ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                     >> 7U)) & ((0x0000007fU 
                                                 & (IData)(vlSelfRef.__PVT__receive__DOT__pair_data)) 
                                                == (IData)(vlSelfRef.__PVT__expected))) 
                                & (0U != (0x0000007fU 
                                          & ((IData)(vlSelfRef.__PVT__write_free) 
                                             >> 3U)))) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((((2U <= (IData)(vlSelfRef.__PVT__receive__DOT__index)) 
                          & (0x22U > (IData)(vlSelfRef.__PVT__receive__DOT__index))) 
                         & (1U == (3U & (IData)(vlSelfRef.__PVT__receive__DOT__index))))) {
                        vlSelfRef.__Vdly__rx_write_valid 
                            = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                               & (IData)(vlSelfRef.rx_write_ready));
                    }
                    if ((0x22U == (IData)(vlSelfRef.__PVT__receive__DOT__index))) {
                        vlSelfRef.__Vdly__receive__DOT__state = 0U;
                        if ((((0x0000ff00U & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                              << 8U)) 
                              | (0x000000ffU & ((IData)(vlSelfRef.__PVT__receive__DOT__pair_data) 
                                                >> 8U))) 
                             == (IData)(vlSelfRef.__PVT__receive__DOT__crc))) {
                            vlSelfRef.__Vdly__header_valid = 1U;
                            vlSelfRef.__Vdly__header_xoff 
                                = vlSelfRef.__PVT__receive__DOT__frame_xoff;
                            vlSelfRef.__Vdly__header_ack 
                                = vlSelfRef.__PVT__receive__DOT__frame_ack;
                            vlSelfRef.__Vdly__frame_accepted 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_commit 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (IData)(vlSelfRef.rx_write_ready));
                            vlSelfRef.__Vdly__rx_write_abort 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                   & (~ (IData)(vlSelfRef.rx_write_ready)));
                            vlSelfRef.__Vdly__sequence_drop 
                                = (1U & (~ (IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok)));
                            vlSelfRef.__Vdly__full_drop 
                                = ((IData)(vlSelfRef.__PVT__receive__DOT__sequence_ok) 
                                   & (~ ((IData)(vlSelfRef.__PVT__receive__DOT__accepting) 
                                         & (IData)(vlSelfRef.rx_write_ready))));
                        } else {
                            vlSelfRef.__Vdly__crc_error = 1U;
                            vlSelfRef.__Vdly__rx_write_abort 
                                = vlSelfRef.__PVT__receive__DOT__accepting;
                        }
                        vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
                    }
                    vlSelfRef.__Vdly__receive__DOT__crc 
                        = vlSelfRef.__PVT__receive__DOT__crc_next;
                } else {
                    vlSelfRef.__Vdly__receive__DOT__state = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__receive__DOT__state = 0U;
            vlSelfRef.__Vdly__rx_write_abort = vlSelfRef.__PVT__receive__DOT__accepting;
            vlSelfRef.__Vdly__receive__DOT__accepting = 0U;
        }
    }
}
