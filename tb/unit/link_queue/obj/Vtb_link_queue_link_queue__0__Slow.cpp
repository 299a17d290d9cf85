// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

VL_ATTR_COLD void Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___eval_static__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_gray = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_state = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_gray = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__write_state = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__write_room = 1U;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__output_valid = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__meta = 1U;
    vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable = 1U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__meta = 1U;
    vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable = 1U;
    vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_gray = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_state = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_gray = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_room = 1U;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__output_valid = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__meta = 1U;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable = 1U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta = 1U;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable = 1U;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_gray = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_state = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_gray = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__write_room = 1U;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__output_valid = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__meta = 1U;
    vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable = 1U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta = 1U;
    vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable = 1U;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable = 0U;
    vlSelfRef.__PVT__framer_up_sync__DOT__meta = 0U;
    vlSelfRef.__PVT__framer_up_sync__DOT__stable = 0U;
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0410U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0411U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0412U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_used = (0x000003ffU 
                                                 & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_used 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 - (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__PVT__in_progress = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
                                          | (IData)(vlSelfRef.__PVT__receiving)));
    vlSelfRef.__PVT__drop = ((IData)(vlSelfRef.__PVT__dropping) 
                             & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready))));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
    vlSelfRef.__VdfgRegularize_h21f134a6_0_0 = ((IData)(vlSelfRef.__PVT__respray_point) 
                                                != (IData)(vlSelfRef.__PVT__write_point));
    vlSelfRef.tx_valid = ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
                          & (0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.pointer_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_ready));
    vlSelfRef.__PVT__registers__DOT__restart = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) 
                                                | (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_0));
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_ready));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__tx_fifo__DOT__write_take = (((IData)(vlSelfRef.__PVT__issued) 
                                                  & (IData)(vlSelfRef.__PVT__up)) 
                                                 & (IData)(vlSelfRef.__PVT__tx_write_ready));
    vlSelfRef.__PVT__reader_start = ((IData)(vlSelfRef.__PVT__up) 
                                     & ((~ (IData)(vlSelfRef.__PVT__reader_active)) 
                                        & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                           & ((~ (IData)(vlSelfRef.__PVT__issued)) 
                                              & (((IData)(vlSelfRef.__PVT__read_point) 
                                                  != (IData)(vlSelfRef.__PVT__write_point)) 
                                                 & ((IData)(vlSelfRef.__PVT__tx_write_ready) 
                                                    & (0U 
                                                       != 
                                                       (3U 
                                                        & (((0U 
                                                             == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))
                                                             ? 
                                                            (0x0000001fU 
                                                             & ((IData)(0x10U) 
                                                                - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used)))
                                                             : 0U) 
                                                           >> 3U)))))))));
    vlSelfRef.__PVT__respray_start = ((~ (IData)(vlSelfRef.__PVT__up)) 
                                      & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                         & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                            & (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0))));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
        = (0x000003ffU & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_commit) 
         & (0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    }
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_abort) 
         & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_commit)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    }
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0470U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0471U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0472U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_used = (0x000003ffU 
                                                 & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_used 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 - (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__PVT__drop = ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                             & (IData)(vlSelfRef.__PVT__dropping));
    vlSelfRef.__PVT__in_progress = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid) 
                                    | (IData)(vlSelfRef.__PVT__receiving));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | ((IData)(vlSelfRef.__PVT__respray_point) 
                                        != (IData)(vlSelfRef.__PVT__write_point)));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
    vlSelfRef.tx_valid = ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
                          & (0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.pointer_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_ready));
    vlSelfRef.__PVT__registers__DOT__restart = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) 
                                                | (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_0));
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_ready));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__tx_fifo__DOT__write_take = (((IData)(vlSelfRef.__PVT__issued) 
                                                  & (IData)(vlSelfRef.__PVT__up)) 
                                                 & (IData)(vlSelfRef.__PVT__tx_write_ready));
    vlSelfRef.__PVT__reader_start = ((IData)(vlSelfRef.__PVT__up) 
                                     & ((~ (IData)(vlSelfRef.__PVT__reader_active)) 
                                        & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                           & ((~ (IData)(vlSelfRef.__PVT__issued)) 
                                              & (((IData)(vlSelfRef.__PVT__read_point) 
                                                  != (IData)(vlSelfRef.__PVT__write_point)) 
                                                 & ((IData)(vlSelfRef.__PVT__tx_write_ready) 
                                                    & (0U 
                                                       != 
                                                       (3U 
                                                        & (((0U 
                                                             == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))
                                                             ? 
                                                            (0x0000001fU 
                                                             & ((IData)(0x10U) 
                                                                - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used)))
                                                             : 0U) 
                                                           >> 3U)))))))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
        = (0x000003ffU & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_commit) 
         & (0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    }
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_abort) 
         & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_commit)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    }
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0430U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0431U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0432U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_used = (0x000003ffU 
                                                 & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_used 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 - (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__PVT__in_progress = (1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
                                           >> 1U) | (IData)(vlSelfRef.__PVT__receiving)));
    vlSelfRef.__PVT__drop = ((IData)(vlSelfRef.__PVT__dropping) 
                             & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                      >> 1U))));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
    vlSelfRef.__VdfgRegularize_h21f134a6_0_0 = ((IData)(vlSelfRef.__PVT__respray_point) 
                                                != (IData)(vlSelfRef.__PVT__write_point));
    vlSelfRef.tx_valid = ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
                          & (0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.pointer_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_ready) 
                                                   >> 1U));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__tx_fifo__DOT__write_take = (((IData)(vlSelfRef.__PVT__issued) 
                                                  & (IData)(vlSelfRef.__PVT__up)) 
                                                 & (IData)(vlSelfRef.__PVT__tx_write_ready));
    vlSelfRef.__PVT__reader_start = ((IData)(vlSelfRef.__PVT__up) 
                                     & ((~ (IData)(vlSelfRef.__PVT__reader_active)) 
                                        & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                           & ((~ (IData)(vlSelfRef.__PVT__issued)) 
                                              & (((IData)(vlSelfRef.__PVT__read_point) 
                                                  != (IData)(vlSelfRef.__PVT__write_point)) 
                                                 & ((IData)(vlSelfRef.__PVT__tx_write_ready) 
                                                    & (0U 
                                                       != 
                                                       (3U 
                                                        & (((0U 
                                                             == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))
                                                             ? 
                                                            (0x0000001fU 
                                                             & ((IData)(0x10U) 
                                                                - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used)))
                                                             : 0U) 
                                                           >> 3U)))))))));
    vlSelfRef.__PVT__respray_start = ((~ (IData)(vlSelfRef.__PVT__up)) 
                                      & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                          >> 1U) & 
                                         ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                          & (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0))));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
        = (0x000003ffU & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_commit) 
         & (0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    }
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_abort) 
         & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_commit)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    }
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0490U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0491U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0492U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_used = (0x000003ffU 
                                                 & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_used 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 - (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__PVT__drop = ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                             & (IData)(vlSelfRef.__PVT__dropping));
    vlSelfRef.__PVT__in_progress = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid) 
                                    | (IData)(vlSelfRef.__PVT__receiving));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | ((IData)(vlSelfRef.__PVT__respray_point) 
                                        != (IData)(vlSelfRef.__PVT__write_point)));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
    vlSelfRef.tx_valid = ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
                          & (0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.pointer_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_ready) 
                                                   >> 1U));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__tx_fifo__DOT__write_take = (((IData)(vlSelfRef.__PVT__issued) 
                                                  & (IData)(vlSelfRef.__PVT__up)) 
                                                 & (IData)(vlSelfRef.__PVT__tx_write_ready));
    vlSelfRef.__PVT__reader_start = ((IData)(vlSelfRef.__PVT__up) 
                                     & ((~ (IData)(vlSelfRef.__PVT__reader_active)) 
                                        & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                           & ((~ (IData)(vlSelfRef.__PVT__issued)) 
                                              & (((IData)(vlSelfRef.__PVT__read_point) 
                                                  != (IData)(vlSelfRef.__PVT__write_point)) 
                                                 & ((IData)(vlSelfRef.__PVT__tx_write_ready) 
                                                    & (0U 
                                                       != 
                                                       (3U 
                                                        & (((0U 
                                                             == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))
                                                             ? 
                                                            (0x0000001fU 
                                                             & ((IData)(0x10U) 
                                                                - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used)))
                                                             : 0U) 
                                                           >> 3U)))))))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
        = (0x000003ffU & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_commit) 
         & (0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    }
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_abort) 
         & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_commit)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    }
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0450U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0451U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0452U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_used = (0x000003ffU 
                                                 & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_used 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 - (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__VdfgRegularize_h6e95ff9d_0_1 = ((((IData)(vlSelfRef.__PVT__up) 
                                                  << 2U) 
                                                 | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__up) 
                                                     << 1U) 
                                                    | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__up))) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__spray__DOT__link_enable));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__PVT__in_progress = (1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
                                           >> 2U) | (IData)(vlSelfRef.__PVT__receiving)));
    vlSelfRef.__PVT__drop = ((IData)(vlSelfRef.__PVT__dropping) 
                             & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                      >> 2U))));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
    vlSelfRef.__VdfgRegularize_h21f134a6_0_0 = ((IData)(vlSelfRef.__PVT__respray_point) 
                                                != (IData)(vlSelfRef.__PVT__write_point));
    vlSelfRef.tx_valid = ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
                          & (0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.pointer_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_ready) 
                                                   >> 2U));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__tx_fifo__DOT__write_take = (((IData)(vlSelfRef.__PVT__issued) 
                                                  & (IData)(vlSelfRef.__PVT__up)) 
                                                 & (IData)(vlSelfRef.__PVT__tx_write_ready));
    vlSelfRef.__PVT__reader_start = ((IData)(vlSelfRef.__PVT__up) 
                                     & ((~ (IData)(vlSelfRef.__PVT__reader_active)) 
                                        & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                           & ((~ (IData)(vlSelfRef.__PVT__issued)) 
                                              & (((IData)(vlSelfRef.__PVT__read_point) 
                                                  != (IData)(vlSelfRef.__PVT__write_point)) 
                                                 & ((IData)(vlSelfRef.__PVT__tx_write_ready) 
                                                    & (0U 
                                                       != 
                                                       (3U 
                                                        & (((0U 
                                                             == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))
                                                             ? 
                                                            (0x0000001fU 
                                                             & ((IData)(0x10U) 
                                                                - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used)))
                                                             : 0U) 
                                                           >> 3U)))))))));
    vlSelfRef.__PVT__respray_start = ((~ (IData)(vlSelfRef.__PVT__up)) 
                                      & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                          >> 2U) & 
                                         ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                          & (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0))));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
        = (0x000003ffU & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_commit) 
         & (0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    }
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_abort) 
         & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_commit)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    }
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x04b0U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x04b1U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x04b2U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_used = (0x000003ffU 
                                                 & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_used 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 - (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__PVT__drop = ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                             & (IData)(vlSelfRef.__PVT__dropping));
    vlSelfRef.__PVT__in_progress = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid) 
                                    | (IData)(vlSelfRef.__PVT__receiving));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | ((IData)(vlSelfRef.__PVT__respray_point) 
                                        != (IData)(vlSelfRef.__PVT__write_point)));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
    vlSelfRef.tx_valid = ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
                          & (0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.pointer_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_ready) 
                                                   >> 2U));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__tx_fifo__DOT__write_take = (((IData)(vlSelfRef.__PVT__issued) 
                                                  & (IData)(vlSelfRef.__PVT__up)) 
                                                 & (IData)(vlSelfRef.__PVT__tx_write_ready));
    vlSelfRef.__PVT__reader_start = ((IData)(vlSelfRef.__PVT__up) 
                                     & ((~ (IData)(vlSelfRef.__PVT__reader_active)) 
                                        & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                           & ((~ (IData)(vlSelfRef.__PVT__issued)) 
                                              & (((IData)(vlSelfRef.__PVT__read_point) 
                                                  != (IData)(vlSelfRef.__PVT__write_point)) 
                                                 & ((IData)(vlSelfRef.__PVT__tx_write_ready) 
                                                    & (0U 
                                                       != 
                                                       (3U 
                                                        & (((0U 
                                                             == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))
                                                             ? 
                                                            (0x0000001fU 
                                                             & ((IData)(0x10U) 
                                                                - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used)))
                                                             : 0U) 
                                                           >> 3U)))))))));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
        = (0x000003ffU & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_take)));
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_commit) 
         & (0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    }
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_abort) 
         & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_commit)))) {
        vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next 
            = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    }
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___stl_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

VL_ATTR_COLD void Vtb_link_queue_link_queue___ctor_var_reset(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___ctor_var_reset\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    const uint64_t __VscopeHash = VL_MURMUR64_HASH(vlSelf->vlNamep);
    vlSelf->core_clk = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8983098811476551946ull);
    vlSelf->core_reset = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7973308243034794540ull);
    vlSelf->link_clk = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9156776495451328854ull);
    vlSelf->link_reset = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15349793728781762082ull);
    vlSelf->link_number = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 4515122345479297290ull);
    vlSelf->cell_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16887203689486858615ull);
    vlSelf->cell_first = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2783201818157652015ull);
    vlSelf->cell_data = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 1308199826135963420ull);
    vlSelf->cell_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14412908586528703793ull);
    vlSelf->respray_pending = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17724508259849569908ull);
    vlSelf->respray_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 464279669736178146ull);
    vlSelf->respray_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9576937370546720409ull);
    vlSelf->respray_first = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5369512249661495844ull);
    vlSelf->respray_data = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 16381027969475841592ull);
    vlSelf->queue_up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8126808061317741770ull);
    vlSelf->respray_blocked = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17243719735363849547ull);
    vlSelf->merge_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4364577316620725481ull);
    vlSelf->merge_data = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 12539024429342892870ull);
    vlSelf->merge_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12670356380803188969ull);
    vlSelf->merge_hold = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6905552722057250483ull);
    vlSelf->merge_level = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 12489988013511314894ull);
    vlSelf->tx_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16539308436166203032ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tx_data, __VscopeHash, 14770307426006424685ull);
    vlSelf->tx_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1719547800165390182ull);
    vlSelf->tx_hold = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18443595634124109441ull);
    vlSelf->tx_level = VL_SCOPED_RAND_RESET_I(5, __VscopeHash, 3083754815817588353ull);
    vlSelf->tx_flushing = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11370195054294235382ull);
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
    vlSelf->snapshot = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 229438222205084543ull);
    vlSelf->snapshot_clear = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3125322287379045704ull);
    vlSelf->reg_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4430225706042301878ull);
    vlSelf->reg_write = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12827810274228629793ull);
    vlSelf->reg_address = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 15166586774034532921ull);
    vlSelf->reg_write_data = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 15399464635855979381ull);
    vlSelf->reg_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16009074131464881989ull);
    vlSelf->reg_read_data = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 4281563281406744743ull);
    vlSelf->__PVT__reg_status = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 9843146260557645069ull);
    vlSelf->__PVT__up = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5610406227166183483ull);
    vlSelf->__PVT__ack_point = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 6586589591175649953ull);
    vlSelf->__PVT__read_point = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 15273934946854494018ull);
    vlSelf->__PVT__write_point = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 9474561214124196027ull);
    vlSelf->__PVT__respray_point = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 15719359506905644417ull);
    vlSelf->__PVT__ring_cells = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 11172849809366750652ull);
    vlSelf->__PVT__unsent_cells = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 10455325575753378790ull);
    vlSelf->__PVT__write_word = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 4545105896402767428ull);
    vlSelf->__PVT__receiving = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16750065228337951191ull);
    vlSelf->__PVT__word_in = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 9059687409869138246ull);
    vlSelf->__PVT__in_progress = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16773478534427552368ull);
    vlSelf->__PVT__ring_read_data = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 12725774588788880288ull);
    vlSelf->__PVT__pointer_read_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8482276935604091998ull);
    vlSelf->__PVT__pointer_read_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 2679850970292556602ull);
    vlSelf->__PVT__held = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4988492501020921333ull);
    vlSelf->__PVT__held_data = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 15502896736772977694ull);
    vlSelf->__PVT__message = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11263761559013077561ull);
    vlSelf->__PVT__message_in_ring = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18433010946375005417ull);
    vlSelf->__PVT__ack_passes_read = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1789763114040295167ull);
    vlSelf->__PVT__sync_waiting = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6222741272693480772ull);
    vlSelf->__PVT__take_sync = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11508741838041210375ull);
    vlSelf->__PVT__respray_active = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10331631555638090042ull);
    vlSelf->__PVT__respray_word = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 12754904926217647577ull);
    vlSelf->__PVT__respray_left = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4737524033486027667ull);
    vlSelf->__PVT__dropping = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4303343183806011755ull);
    vlSelf->__PVT__drop = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11676141838797143849ull);
    vlSelf->__PVT__reader_active = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15995247638370697437ull);
    vlSelf->__PVT__reader_cell = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 2521651267472429421ull);
    vlSelf->__PVT__reader_word = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 5586748114158902435ull);
    vlSelf->__PVT__reader_start = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14433830024241094402ull);
    vlSelf->__PVT__issued = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9284371054323606255ull);
    vlSelf->__PVT__issued_first = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13275835274533964144ull);
    vlSelf->__PVT__issued_cell = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 11178885622087007479ull);
    vlSelf->__PVT__tx_write_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10735608255331444829ull);
    vlSelf->__PVT__respray_start = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11909582154835661025ull);
    vlSelf->__PVT__respray_dropped = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 3540344279661128498ull);
    vlSelf->__VdfgRegularize_h21f134a6_0_0 = 0;
    for (int __Vi0 = 0; __Vi0 < 512; ++__Vi0) {
        vlSelf->__PVT__ring__DOT__storage[__Vi0] = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 8107713951186698038ull);
    }
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        VL_SCOPED_RAND_RESET_W(72, vlSelf->__PVT__tx_fifo__DOT__storage[__Vi0], __VscopeHash, 15361329504060205515ull);
    }
    vlSelf->__PVT__tx_fifo__DOT__write_used = VL_SCOPED_RAND_RESET_I(5, __VscopeHash, 8155825322005489916ull);
    vlSelf->__PVT__tx_fifo__DOT__write_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2353655055898357148ull);
    vlSelf->__PVT__tx_fifo__DOT__write_leaving_flush = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17909814828821941677ull);
    vlSelf->__PVT__tx_fifo__DOT__write_pointer_next = VL_SCOPED_RAND_RESET_I(5, __VscopeHash, 3156779628829511316ull);
    vlSelf->__PVT__tx_fifo__DOT__fetch = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14009722706217353ull);
    vlSelf->__PVT__tx_fifo__DOT__read_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2549574822976992467ull);
    for (int __Vi0 = 0; __Vi0 < 4; ++__Vi0) {
        vlSelf->__PVT__pointer_fifo__DOT__storage[__Vi0] = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 1324162975253371606ull);
    }
    vlSelf->__PVT__pointer_fifo__DOT__write_used = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 4460354363603144228ull);
    vlSelf->__PVT__pointer_fifo__DOT__write_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11683909286725377323ull);
    vlSelf->__PVT__pointer_fifo__DOT__write_leaving_flush = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15865068327576595466ull);
    vlSelf->__PVT__pointer_fifo__DOT__write_pointer_next = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 12553071087567253659ull);
    vlSelf->__PVT__pointer_fifo__DOT__fetch = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18285714782279471094ull);
    vlSelf->__PVT__pointer_fifo__DOT__read_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14243412815479671758ull);
    for (int __Vi0 = 0; __Vi0 < 512; ++__Vi0) {
        vlSelf->__PVT__rx_fifo__DOT__storage[__Vi0] = VL_SCOPED_RAND_RESET_Q(64, __VscopeHash, 2524042611062784886ull);
    }
    vlSelf->__PVT__rx_fifo__DOT__write_used = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 6050179754122623240ull);
    vlSelf->__PVT__rx_fifo__DOT__write_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7919368241178336891ull);
    vlSelf->__PVT__rx_fifo__DOT__write_leaving_flush = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4771295152217437883ull);
    vlSelf->__PVT__rx_fifo__DOT__write_pointer_next = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 4223766453881195342ull);
    vlSelf->__PVT__rx_fifo__DOT__commit_pointer_next = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 640603608769589370ull);
    vlSelf->__PVT__rx_fifo__DOT__fetch = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9138170861238926549ull);
    vlSelf->__PVT__rx_fifo__DOT__read_take = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16246998954945379389ull);
    vlSelf->__PVT__registers__DOT__restart = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13589516588040176308ull);
    vlSelf->__PVT__registers__DOT__count = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 11862439859178863167ull);
    vlSelf->__PVT__registers__DOT__held = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 9750522189768206508ull);
    vlSelf->__PVT__registers__DOT__dropped = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 17676569362663939169ull);
    vlSelf->__PVT__registers__DOT__dropped_held = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 1038624975515978653ull);
    vlSelf->__PVT__registers__DOT__hit_status = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12302113966486252921ull);
    vlSelf->__PVT__registers__DOT__hit_count = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6785878586453244427ull);
    vlSelf->__PVT__registers__DOT__hit_dropped = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17632314441589188719ull);
    vlSelf->__VdfgRegularize_h6e95ff9d_0_1 = 0;
    vlSelf->__Vdly__write_word = 0;
    vlSelf->__Vdly__receiving = 0;
    vlSelf->__Vdly__cell_ready = 0;
    vlSelf->__Vdly__held = 0;
    vlSelf->__Vdly__up = 0;
    vlSelf->__Vdly__ack_point = 0;
    vlSelf->__Vdly__read_point = 0;
    vlSelf->__Vdly__write_point = 0;
    vlSelf->__Vdly__respray_point = 0;
    vlSelf->__Vdly__dropping = 0;
    vlSelf->__Vdly__reader_active = 0;
    vlSelf->__Vdly__reader_word = 0;
    vlSelf->__Vdly__issued = 0;
    vlSelf->__Vdly__issued_first = 0;
    vlSelf->__Vdly__reader_cell = 0;
    vlSelf->__Vdly__issued_cell = 0;
    vlSelf->__Vdly__respray_active = 0;
    vlSelf->__Vdly__respray_word = 0;
    vlSelf->__Vdly__respray_valid = 0;
    vlSelf->__Vdly__respray_first = 0;
    vlSelf->__Vdly__reg_done = 0;
    vlSelf->__Vdly__held_data = 0;
    vlSelf->__Vdly__message_in_ring = 0;
    vlSelf->__Vdly__ack_passes_read = 0;
    vlSelf->__Vdly__ring_read_data = 0;
    vlSelf->__Vdly__tx_fifo__DOT__write_pointer = 0;
    vlSelf->__Vdly__tx_fifo__DOT__commit_gray = 0;
    vlSelf->__Vdly__tx_fifo__DOT__write_state = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_pointer_at_write = 0;
    vlSelf->__Vdly__tx_fifo__DOT__write_room = 0;
    vlSelf->__Vdly__tx_fifo__DOT__write_reset_sync__DOT__meta = 0;
    vlSelf->__Vdly__tx_fifo__DOT__write_reset_sync__DOT__stable = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_state_sync__DOT__meta = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_state_sync__DOT__stable = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__commit_at_read = 0;
    vlSelf->__Vdly__pointer_read_data = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__fetch_pointer = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__output_valid = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_gray = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_state = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__meta = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__write_state_sync__DOT__meta = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable = 0;
    vlSelf->__Vdly__rx_fifo__DOT__commit_at_read = 0;
    vlSelf->__Vdly__merge_data = 0;
    vlSelf->__Vdly__rx_fifo__DOT__fetch_pointer = 0;
    vlSelf->__Vdly__rx_fifo__DOT__output_valid = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_gray = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_state = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_reset_sync__DOT__meta = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable = 0;
    vlSelf->__Vdly__rx_fifo__DOT__write_state_sync__DOT__meta = 0;
    vlSelf->__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable = 0;
    vlSelf->__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta = 0;
    vlSelf->__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable = 0;
    vlSelf->__Vdly__framer_up_sync__DOT__meta = 0;
    vlSelf->__Vdly__framer_up_sync__DOT__stable = 0;
    vlSelf->__Vdly__registers__DOT__held = 0;
    vlSelf->__Vdly__registers__DOT__count = 0;
    vlSelf->__Vdly__registers__DOT__dropped_held = 0;
    vlSelf->__Vdly__registers__DOT__dropped = 0;
    vlSelf->__Vdly__reg_read_data = 0;
    vlSelf->__Vdly__tx_fifo__DOT__commit_at_read = 0;
    VL_ZERO_RESET_W(72, vlSelf->__Vdly__tx_data);
    vlSelf->__Vdly__tx_fifo__DOT__fetch_pointer = 0;
    vlSelf->__Vdly__tx_fifo__DOT__output_valid = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_gray = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_state = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta = 0;
    vlSelf->__Vdly__tx_fifo__DOT__read_reset_sync__DOT__stable = 0;
    vlSelf->__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta = 0;
    vlSelf->__Vdly__tx_fifo__DOT__write_state_sync__DOT__stable = 0;
    vlSelf->__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta = 0;
    vlSelf->__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__stable = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_pointer_at_write = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__write_room = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__write_pointer = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__commit_gray = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__write_state = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__stable = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_state_sync__DOT__stable = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__meta = 0;
    vlSelf->__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_pointer_at_write = 0;
    vlSelf->__Vdly__rx_fifo__DOT__write_room = 0;
    vlSelf->__Vdly__rx_fifo__DOT__write_pointer = 0;
    vlSelf->__Vdly__rx_fifo__DOT__commit_pointer = 0;
    vlSelf->__Vdly__rx_fifo__DOT__commit_gray = 0;
    vlSelf->__Vdly__rx_fifo__DOT__write_state = 0;
    vlSelf->__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta = 0;
    vlSelf->__Vdly__rx_fifo__DOT__write_reset_sync__DOT__stable = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_state_sync__DOT__stable = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__meta = 0;
    vlSelf->__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable = 0;
    vlSelf->__VdlyVal__ring__DOT__storage__v0 = 0;
    vlSelf->__VdlyDim0__ring__DOT__storage__v0 = 0;
    vlSelf->__VdlySet__ring__DOT__storage__v0 = 0;
    VL_ZERO_RESET_W(72, vlSelf->__VdlyVal__tx_fifo__DOT__storage__v0);
    vlSelf->__VdlyDim0__tx_fifo__DOT__storage__v0 = 0;
    vlSelf->__VdlySet__tx_fifo__DOT__storage__v0 = 0;
    vlSelf->__VdlyVal__pointer_fifo__DOT__storage__v0 = 0;
    vlSelf->__VdlyDim0__pointer_fifo__DOT__storage__v0 = 0;
    vlSelf->__VdlySet__pointer_fifo__DOT__storage__v0 = 0;
    vlSelf->__VdlyVal__rx_fifo__DOT__storage__v0 = 0;
    vlSelf->__VdlyDim0__rx_fifo__DOT__storage__v0 = 0;
    vlSelf->__VdlySet__rx_fifo__DOT__storage__v0 = 0;
}
