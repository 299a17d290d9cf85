// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state = vlSelfRef.__PVT__rx_fifo__DOT__write_state;
    vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 0U;
    vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer;
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = vlSelfRef.__PVT__tx_fifo__DOT__output_valid;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state = vlSelfRef.__PVT__tx_fifo__DOT__read_state;
    vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 0U;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_room;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_room = vlSelfRef.__PVT__rx_fifo__DOT__write_room;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__dropped = vlSelfRef.__PVT__registers__DOT__dropped;
    vlSelfRef.__Vdly__registers__DOT__count = vlSelfRef.__PVT__registers__DOT__count;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer;
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = vlSelfRef.__PVT__pointer_fifo__DOT__output_valid;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer;
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = vlSelfRef.__PVT__rx_fifo__DOT__output_valid;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 0U;
    vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 0U;
    vlSelfRef.__Vdly__merge_data = vlSelfRef.merge_data;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_room = vlSelfRef.__PVT__tx_fifo__DOT__write_room;
    vlSelfRef.__Vdly__message_in_ring = vlSelfRef.__PVT__message_in_ring;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__Vdly__reg_read_data = vlSelfRef.reg_read_data;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__reader_active = vlSelfRef.__PVT__reader_active;
    vlSelfRef.__Vdly__reader_word = vlSelfRef.__PVT__reader_word;
    vlSelfRef.__Vdly__held = vlSelfRef.__PVT__held;
    vlSelfRef.__Vdly__respray_active = vlSelfRef.__PVT__respray_active;
    vlSelfRef.__Vdly__respray_word = vlSelfRef.__PVT__respray_word;
    vlSelfRef.__Vdly__up = vlSelfRef.__PVT__up;
    vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__ack_point;
    vlSelfRef.__Vdly__read_point = vlSelfRef.__PVT__read_point;
    vlSelfRef.__Vdly__write_point = vlSelfRef.__PVT__write_point;
    vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__respray_point;
    vlSelfRef.__Vdly__reg_done = vlSelfRef.reg_done;
    vlSelfRef.__Vdly__issued = vlSelfRef.__PVT__issued;
    vlSelfRef.__Vdly__dropping = vlSelfRef.__PVT__dropping;
    vlSelfRef.__Vdly__respray_valid = vlSelfRef.respray_valid;
    vlSelfRef.__Vdly__cell_ready = vlSelfRef.cell_ready;
    vlSelfRef.__Vdly__write_word = vlSelfRef.__PVT__write_word;
    vlSelfRef.__Vdly__receiving = vlSelfRef.__PVT__receiving;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__3(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__0__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__0__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__0__gray;
    __Vfunc_tx_fifo__DOT__from_gray__0__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__0__value;
    __Vfunc_tx_fifo__DOT__from_gray__0__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__6__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__6__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__6__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__6__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__6____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__6____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__6__value;
    __Vfunc_pointer_fifo__DOT__from_gray__6__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__10__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__10__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__10__gray;
    __Vfunc_rx_fifo__DOT__from_gray__10__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__10__value;
    __Vfunc_rx_fifo__DOT__from_gray__10__value = 0;
    // Body
    if (vlSelfRef.__PVT__tx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U] 
            = (IData)(vlSelfRef.__PVT__ring_read_data);
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U] 
            = (IData)((vlSelfRef.__PVT__ring_read_data 
                       >> 0x00000020U));
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U] 
            = (((IData)(vlSelfRef.__PVT__issued_first) 
                << 7U) | (IData)(vlSelfRef.__PVT__issued_cell));
        vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0 
            = (0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x0fU > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x10U > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    }
    if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid))) {
        vlSelfRef.__VdlyVal__ring__DOT__storage__v0 
            = vlSymsp->TOP.tb_link_queue__DOT__cell_data;
        vlSelfRef.__VdlyDim0__ring__DOT__storage__v0 
            = ((0x000001f8U & ((IData)(vlSelfRef.__PVT__write_point) 
                               << 3U)) | (IData)(vlSelfRef.__PVT__word_in));
        vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 1U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__merge_data = vlSelfRef.__PVT__rx_fifo__DOT__storage
            [(0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer))];
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__message_in_ring = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             <= (IData)(vlSelfRef.__PVT__ring_cells));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__6__gray = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__6__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__6__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__6____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__6__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__6____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__6____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__6__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__6__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__6____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__6__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__6__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = __Vfunc_pointer_fifo__DOT__from_gray__6__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__10__gray = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__10__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__10__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__10__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__10____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__10__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__10__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = __Vfunc_rx_fifo__DOT__from_gray__10__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__0__gray = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__0__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__0__value = ((0x0fU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value)) 
                                                 | (0x00000010U 
                                                    & (IData)(__Vfunc_tx_fifo__DOT__from_gray__0__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__0__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__0__value = ((0x17U 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value)) 
                                                 | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0) 
                                                    << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__0__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__0__value = ((0x1bU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value)) 
                                                 | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0) 
                                                    << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__0__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__0__value = ((0x1dU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value)) 
                                                 | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0) 
                                                    << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__0__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__0__value = ((0x1eU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__0__value)) 
                                                 | (IData)(__Vfunc_tx_fifo__DOT__from_gray__0____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__0__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__0__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_tx_fifo__DOT__from_gray__0__Vfuncout;
    vlSelfRef.__Vdly__reg_read_data = ((1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) 
                                               | (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_write)) 
                                              | (~ 
                                                 (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                                   | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)))))
                                        ? 0U : ((IData)(vlSelfRef.__PVT__registers__DOT__hit_status)
                                                 ? 
                                                ((0x00007f00U 
                                                  & (((IData)(7U) 
                                                      + (IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_level)) 
                                                     << 5U)) 
                                                 | (IData)(vlSelfRef.__PVT__ring_cells))
                                                 : 
                                                ((IData)(vlSelfRef.__PVT__registers__DOT__hit_count)
                                                  ? vlSelfRef.__PVT__registers__DOT__held
                                                  : vlSelfRef.__PVT__registers__DOT__dropped_held)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__4(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__4__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__4__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__4__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__4__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__4____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__4____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__4__value;
    __Vfunc_pointer_fifo__DOT__from_gray__4__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__8__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__8__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__8__gray;
    __Vfunc_rx_fifo__DOT__from_gray__8__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__8__value;
    __Vfunc_rx_fifo__DOT__from_gray__8__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__pointer_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.pointer_data;
        vlSelfRef.__VdlyDim0__pointer_fifo__DOT__storage__v0 
            = (3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (3U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (4U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__rx_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_data;
        vlSelfRef.__VdlyDim0__rx_fifo__DOT__storage__v0 
            = (0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x01ffU > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x0200U > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__4__gray = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__4__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__4__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__4____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__4__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__4____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__4____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__4__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__4__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__4____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__4__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__4__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = __Vfunc_pointer_fifo__DOT__from_gray__4__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__8__gray = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__8__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x01ffU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | (0x00000200U 
                                                    & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x02ffU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x037fU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x03bfU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x03dfU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x03efU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x03f7U 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x03fbU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x03fdU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0) 
                                                    << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__8__value = ((0x03feU 
                                                  & (IData)(__Vfunc_rx_fifo__DOT__from_gray__8__value)) 
                                                 | (IData)(__Vfunc_rx_fifo__DOT__from_gray__8____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__8__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__8__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_rx_fifo__DOT__from_gray__8__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__5(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__held = 0U;
        vlSelfRef.__Vdly__up = 0U;
        vlSelfRef.__Vdly__ack_point = 0U;
        vlSelfRef.__Vdly__read_point = 0U;
        vlSelfRef.__Vdly__write_point = 0U;
        vlSelfRef.__Vdly__respray_point = 0U;
        vlSelfRef.__Vdly__write_word = 0U;
        vlSelfRef.__Vdly__receiving = 0U;
    } else {
        if (vlSelfRef.__PVT__held) {
            if ((1U & ((~ (IData)(vlSelfRef.__PVT__sync_waiting)) 
                       | (IData)(vlSelfRef.__PVT__take_sync)))) {
                vlSelfRef.__Vdly__held = 0U;
            }
        } else {
            vlSelfRef.__Vdly__held = vlSelfRef.__PVT__pointer_read_valid;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
             & (7U == (IData)(vlSelfRef.__PVT__word_in)))) {
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__write_point)));
        }
        if (((IData)(vlSelfRef.__PVT__up) & (~ (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__up = 0U;
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__ack_point;
        } else if (vlSelfRef.__PVT__take_sync) {
            vlSelfRef.__Vdly__up = 1U;
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__held_data) 
                                               >> 7U));
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & (IData)(vlSelfRef.__PVT__held_data));
        } else if (vlSelfRef.__PVT__message) {
            if (((1U == (3U & ((IData)(vlSelfRef.__PVT__held_data) 
                               >> 0x0000000eU))) | (IData)(vlSelfRef.__PVT__ack_passes_read))) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__held_data) 
                                                   >> 7U));
            } else if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(1U) 
                                                   + (IData)(vlSelfRef.__PVT__read_point)));
            }
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
        } else if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(1U) 
                                               + (IData)(vlSelfRef.__PVT__read_point)));
        }
        if ((((~ (IData)(vlSelfRef.__PVT__up)) & (IData)(vlSelfRef.__PVT__respray_active)) 
             & (7U == (IData)(vlSelfRef.__PVT__respray_word)))) {
            vlSelfRef.__Vdly__respray_point = (0x0000007fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__respray_point)));
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(1U) 
                                              + (IData)(vlSelfRef.__PVT__respray_point)));
        }
        if (vlSelfRef.__PVT__drop) {
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__write_point;
            vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__write_point;
        }
        if ((1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid))) {
            vlSelfRef.__Vdly__write_word = (7U & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__word_in)));
            vlSelfRef.__Vdly__receiving = (7U != (IData)(vlSelfRef.__PVT__word_in));
        }
    }
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)) 
                                  & (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                      | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                     | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)));
    vlSelfRef.__Vdly__dropping = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset))) 
                                  && ((((~ (IData)(vlSelfRef.__PVT__drop)) 
                                        & (IData)(vlSelfRef.__PVT__sync_waiting)) 
                                       & (IData)(vlSelfRef.__PVT__respray_left)) 
                                      & (~ (0U != (0x03feU 
                                                   & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__VdfgRegularize_h6e95ff9d_0_1))))));
    vlSelfRef.__Vdly__cell_ready = ((((((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)) 
                                        & (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                      & (~ ((IData)(vlSelfRef.__PVT__ring_cells) 
                                            >> 6U))) 
                                     & (0U == (0x78U 
                                               & (IData)(vlSelfRef.__PVT__unsent_cells)))) 
                                    & ((~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                           & (0x0000003fU 
                                              == (0x0000003fU 
                                                  & (IData)(vlSelfRef.__PVT__ring_cells))))) 
                                       & (~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                             & (7U 
                                                == 
                                                (7U 
                                                 & (IData)(vlSelfRef.__PVT__unsent_cells)))))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__6(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__6\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__registers__DOT__dropped_held 
        = vlSelfRef.__PVT__registers__DOT__dropped_held;
    vlSelfRef.__Vdly__registers__DOT__held = vlSelfRef.__PVT__registers__DOT__held;
    vlSelfRef.__Vdly__held_data = vlSelfRef.__PVT__held_data;
    vlSelfRef.__Vdly__ack_passes_read = vlSelfRef.__PVT__ack_passes_read;
    vlSelfRef.__Vdly__framer_up_sync__DOT__stable = vlSelfRef.__PVT__framer_up_sync__DOT__stable;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__issued_first = vlSelfRef.__PVT__issued_first;
    vlSelfRef.__Vdly__issued_cell = vlSelfRef.__PVT__issued_cell;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read;
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0410U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0411U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0412U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__9(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__9\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    if (vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__registers__DOT__dropped_held = 0U;
        vlSelfRef.__Vdly__registers__DOT__held = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__core_snapshot) {
        vlSelfRef.__Vdly__registers__DOT__dropped_held 
            = vlSelfRef.__PVT__registers__DOT__dropped;
        vlSelfRef.__Vdly__registers__DOT__held = vlSelfRef.__PVT__registers__DOT__count;
    }
    if (vlSelfRef.__PVT__registers__DOT__restart) {
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)
              ? 0U : (IData)(vlSelfRef.__PVT__respray_dropped));
        vlSelfRef.__Vdly__registers__DOT__count = ((IData)(vlSelfRef.__PVT__respray_start) 
                                                   & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)));
    } else {
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            (vlSelfRef.__PVT__registers__DOT__dropped 
             + (IData)(vlSelfRef.__PVT__respray_dropped));
        vlSelfRef.__Vdly__registers__DOT__count = (vlSelfRef.__PVT__registers__DOT__count 
                                                   + (IData)(vlSelfRef.__PVT__respray_start));
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__held_data = vlSelfRef.__PVT__pointer_read_data;
        vlSelfRef.__Vdly__ack_passes_read = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             > (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__read_point) 
                                                   - (IData)(vlSelfRef.__PVT__ack_point))));
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__stable = vlSelfRef.__PVT__framer_up_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__10(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__reader_active = 0U;
        vlSelfRef.__Vdly__reader_word = 0U;
        vlSelfRef.__Vdly__issued = 0U;
        vlSelfRef.__Vdly__issued_first = 0U;
        vlSelfRef.__Vdly__issued_cell = 0U;
    } else {
        vlSelfRef.__Vdly__issued = ((IData)(vlSelfRef.__PVT__up) 
                                    & (IData)(vlSelfRef.__PVT__reader_active));
        vlSelfRef.__Vdly__issued_first = (0U == (IData)(vlSelfRef.__PVT__reader_word));
        if (vlSelfRef.__PVT__up) {
            if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__reader_active = 1U;
                vlSelfRef.__Vdly__reader_word = 0U;
            } else if (vlSelfRef.__PVT__reader_active) {
                vlSelfRef.__Vdly__reader_word = (7U 
                                                 & ((IData)(1U) 
                                                    + (IData)(vlSelfRef.__PVT__reader_word)));
                if ((7U == (IData)(vlSelfRef.__PVT__reader_word))) {
                    vlSelfRef.__Vdly__reader_active = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__reader_active = 0U;
        }
        vlSelfRef.__Vdly__issued_cell = vlSelfRef.__PVT__reader_cell;
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__11(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__2__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__2__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__2__gray;
    __Vfunc_tx_fifo__DOT__from_gray__2__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__2__value;
    __Vfunc_tx_fifo__DOT__from_gray__2__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    __Vfunc_tx_fifo__DOT__from_gray__2__gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__2__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__2__value = ((0x0fU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value)) 
                                                 | (0x00000010U 
                                                    & (IData)(__Vfunc_tx_fifo__DOT__from_gray__2__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__2__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__2__value = ((0x17U 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value)) 
                                                 | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0) 
                                                    << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__2__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__2__value = ((0x1bU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value)) 
                                                 | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0) 
                                                    << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__2__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__2__value = ((0x1dU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value)) 
                                                 | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0) 
                                                    << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__2__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__2__value = ((0x1eU 
                                                  & (IData)(__Vfunc_tx_fifo__DOT__from_gray__2__value)) 
                                                 | (IData)(__Vfunc_tx_fifo__DOT__from_gray__2____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__2__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__2__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read 
        = __Vfunc_tx_fifo__DOT__from_gray__2__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__12(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__12\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__respray_first = vlSelfRef.respray_first;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__13(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__13\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__ring_read_data = vlSelfRef.__PVT__ring_read_data;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_read_data = vlSelfRef.__PVT__pointer_read_data;
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSelfRef.__PVT__framer_up_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__restart = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) 
                                                | (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_0));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
}

extern const VlUnpacked<CData/*3:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h5225827b_0;
extern const VlUnpacked<CData/*0:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h611732e7_0;
extern const VlUnpacked<CData/*2:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h3de31b65_0;
extern const VlUnpacked<CData/*0:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h1225ba16_0;

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__15(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__15\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*5:0*/ __Vtableidx1;
    __Vtableidx1 = 0;
    // Body
    __Vtableidx1 = (((IData)(vlSelfRef.__PVT__respray_word) 
                     << 3U) | (((IData)(vlSelfRef.__PVT__respray_active) 
                                << 2U) | (((IData)(vlSelfRef.__PVT__respray_start) 
                                           << 1U) | (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset))));
    if ((1U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx1])) {
        vlSelfRef.__Vdly__respray_active = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
            [__Vtableidx1];
    }
    if ((2U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx1])) {
        vlSelfRef.__Vdly__respray_word = Vtb_link_queue__ConstPool__TABLE_h3de31b65_0
            [__Vtableidx1];
    }
    vlSelfRef.__Vdly__respray_valid = Vtb_link_queue__ConstPool__TABLE_h1225ba16_0
        [__Vtableidx1];
    vlSelfRef.__Vdly__respray_first = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
        [__Vtableidx1];
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__16(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & ((~ (IData)(vlSelfRef.__PVT__up)) | (IData)(vlSelfRef.__PVT__reader_active)))) {
        vlSelfRef.__Vdly__ring_read_data = vlSelfRef.__PVT__ring__DOT__storage
            [((IData)(vlSelfRef.__PVT__up) ? ((0x000001f8U 
                                               & ((IData)(vlSelfRef.__PVT__reader_cell) 
                                                  << 3U)) 
                                              | (IData)(vlSelfRef.__PVT__reader_word))
               : ((0x000001f8U & ((IData)(vlSelfRef.__PVT__respray_point) 
                                  << 3U)) | ((IData)(vlSelfRef.__PVT__respray_active)
                                              ? (IData)(vlSelfRef.__PVT__respray_word)
                                              : 0U)))];
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_gray;
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_read_data = vlSelfRef.__PVT__pointer_fifo__DOT__storage
            [(3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer))];
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__session;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_gray;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__18(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__18\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__reader_cell = vlSelfRef.__PVT__reader_cell;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = vlSelfRef.__PVT__rx_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = vlSelfRef.__PVT__tx_fifo__DOT__read_gray;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__20(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = vlSelfRef.__PVT__rx_fifo__DOT__read_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__21(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__21\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__reader_cell = 0U;
    } else if (vlSelfRef.__PVT__up) {
        if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__reader_cell = vlSelfRef.__PVT__read_point;
        }
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__22(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__3__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__3__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__3__value;
    __Vfunc_tx_fifo__DOT__to_gray__3__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__5__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__5__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__5__value;
    __Vfunc_pointer_fifo__DOT__to_gray__5__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__9__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__9__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__9__value;
    __Vfunc_rx_fifo__DOT__to_gray__9__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__5__value = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__5__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__5__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__5__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__5__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__9__value = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__9__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__9__value) 
                                                  ^ 
                                                  VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__9__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = __Vfunc_rx_fifo__DOT__to_gray__9__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = 0U;
    }
    if (vlSelfRef.__PVT__tx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer 
            = (0x0000001fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
    __Vfunc_tx_fifo__DOT__to_gray__3__value = (0x0000001fU 
                                               & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                                  + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch)));
    __Vfunc_tx_fifo__DOT__to_gray__3__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__3__value) 
                                                  ^ 
                                                  VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__3__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = __Vfunc_tx_fifo__DOT__to_gray__3__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__frame_busy) 
                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__frame_start)))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 0U;
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__23(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__23\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__7__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__7__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__7__value;
    __Vfunc_pointer_fifo__DOT__to_gray__7__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__11__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__11__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__11__value;
    __Vfunc_rx_fifo__DOT__to_gray__11__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
            = (7U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch) 
           | ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
              & (~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    __Vfunc_pointer_fifo__DOT__to_gray__7__value = 
        (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
               + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch)));
    __Vfunc_pointer_fifo__DOT__to_gray__7__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__7__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__7__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__7__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable) 
             | ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid = 0U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer 
            = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    __Vfunc_rx_fifo__DOT__to_gray__11__value = (0x000003ffU 
                                                & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch)));
    __Vfunc_rx_fifo__DOT__to_gray__11__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__11__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__11__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = __Vfunc_rx_fifo__DOT__to_gray__11__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_hold))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 0U;
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__25(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__25\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable;
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__27(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__27\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__1__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__1__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__1__value;
    __Vfunc_tx_fifo__DOT__to_gray__1__value = 0;
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__1__value = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__1__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__1__value) 
                                                  ^ 
                                                  VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__1__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = __Vfunc_tx_fifo__DOT__to_gray__1__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__30(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__30\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset));
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__31(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__31\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSymsp->TOP.tb_link_queue__DOT__near_core_reset;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSymsp->TOP.tb_link_queue__DOT__near_core_reset;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__33(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__33\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSymsp->TOP.tb_link_queue__DOT__near_core_reset;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_data[0U] = vlSelfRef.tx_data[0U];
    vlSelfRef.__Vdly__tx_data[1U] = vlSelfRef.tx_data[1U];
    vlSelfRef.__Vdly__tx_data[2U] = vlSelfRef.tx_data[2U];
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__PVT__tx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__tx_data[0U] = vlSelfRef.__PVT__tx_fifo__DOT__storage
            [(0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer))][0U];
        vlSelfRef.__Vdly__tx_data[1U] = vlSelfRef.__PVT__tx_fifo__DOT__storage
            [(0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer))][1U];
        vlSelfRef.__Vdly__tx_data[2U] = vlSelfRef.__PVT__tx_fifo__DOT__storage
            [(0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer))][2U];
    }
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__ack_passes_read = vlSelfRef.__Vdly__ack_passes_read;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_gray = vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray;
    vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__stable;
    vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_read_data = vlSelfRef.__Vdly__pointer_read_data;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_gray = vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__read_gray = vlSelfRef.__Vdly__rx_fifo__DOT__read_gray;
    vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__framer_up_sync__DOT__meta = vlSelfRef.__Vdly__framer_up_sync__DOT__meta;
    vlSelfRef.__PVT__registers__DOT__held = vlSelfRef.__Vdly__registers__DOT__held;
    vlSelfRef.__PVT__registers__DOT__count = vlSelfRef.__Vdly__registers__DOT__count;
    vlSelfRef.__PVT__registers__DOT__dropped_held = vlSelfRef.__Vdly__registers__DOT__dropped_held;
    vlSelfRef.__PVT__registers__DOT__dropped = vlSelfRef.__Vdly__registers__DOT__dropped;
    if (vlSelfRef.__VdlySet__ring__DOT__storage__v0) {
        vlSelfRef.__PVT__ring__DOT__storage[vlSelfRef.__VdlyDim0__ring__DOT__storage__v0] 
            = vlSelfRef.__VdlyVal__ring__DOT__storage__v0;
    }
    if (vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0) {
        vlSelfRef.__PVT__tx_fifo__DOT__storage[vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0][0U] 
            = vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U];
        vlSelfRef.__PVT__tx_fifo__DOT__storage[vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0][1U] 
            = vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U];
        vlSelfRef.__PVT__tx_fifo__DOT__storage[vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0][2U] 
            = vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U];
    }
    vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__stable;
    vlSelfRef.__PVT__ring_read_data = vlSelfRef.__Vdly__ring_read_data;
    vlSelfRef.merge_data = vlSelfRef.__Vdly__merge_data;
    vlSelfRef.__PVT__message_in_ring = vlSelfRef.__Vdly__message_in_ring;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read;
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer;
    vlSelfRef.reg_read_data = vlSelfRef.__Vdly__reg_read_data;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__PVT__held_data = vlSelfRef.__Vdly__held_data;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read = vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read;
    vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer = vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer;
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer = vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer;
    vlSelfRef.__PVT__pointer_fifo__DOT__output_valid 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_state 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_state;
    vlSelfRef.__PVT__tx_fifo__DOT__write_room = vlSelfRef.__Vdly__tx_fifo__DOT__write_room;
    vlSelfRef.__PVT__framer_up_sync__DOT__stable = vlSelfRef.__Vdly__framer_up_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__output_valid = vlSelfRef.__Vdly__rx_fifo__DOT__output_valid;
    vlSelfRef.__PVT__rx_fifo__DOT__read_state = vlSelfRef.__Vdly__rx_fifo__DOT__read_state;
    vlSelfRef.__PVT__tx_fifo__DOT__write_state = vlSelfRef.__Vdly__tx_fifo__DOT__write_state;
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__tx_fifo__DOT__read_gray = vlSelfRef.__Vdly__tx_fifo__DOT__read_gray;
    vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__stable;
    vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_gray 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_gray = vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray;
    vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    if (vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0) {
        vlSelfRef.__PVT__pointer_fifo__DOT__storage[vlSelfRef.__VdlyDim0__pointer_fifo__DOT__storage__v0] 
            = vlSelfRef.__VdlyVal__pointer_fifo__DOT__storage__v0;
    }
    if (vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0) {
        vlSelfRef.__PVT__rx_fifo__DOT__storage[vlSelfRef.__VdlyDim0__rx_fifo__DOT__storage__v0] 
            = vlSelfRef.__VdlyVal__rx_fifo__DOT__storage__v0;
    }
    vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__stable;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read = vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read;
    vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer = vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer = vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_room 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_room;
    vlSelfRef.__PVT__rx_fifo__DOT__write_pointer = vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_state;
    vlSelfRef.__PVT__rx_fifo__DOT__write_room = vlSelfRef.__Vdly__rx_fifo__DOT__write_room;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state = vlSelfRef.__Vdly__rx_fifo__DOT__write_state;
    vlSelfRef.tx_data[0U] = vlSelfRef.__Vdly__tx_data[0U];
    vlSelfRef.tx_data[1U] = vlSelfRef.__Vdly__tx_data[1U];
    vlSelfRef.tx_data[2U] = vlSelfRef.__Vdly__tx_data[2U];
    vlSelfRef.__PVT__tx_fifo__DOT__output_valid = vlSelfRef.__Vdly__tx_fifo__DOT__output_valid;
    vlSelfRef.__PVT__tx_fifo__DOT__read_state = vlSelfRef.__Vdly__tx_fifo__DOT__read_state;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_used 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 - (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__rx_fifo__DOT__write_used = (0x000003ffU 
                                                 & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.tx_valid = ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
                          & (0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)));
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__reader_word = vlSelfRef.__Vdly__reader_word;
    vlSelfRef.__PVT__issued_first = vlSelfRef.__Vdly__issued_first;
    vlSelfRef.__PVT__reader_cell = vlSelfRef.__Vdly__reader_cell;
    vlSelfRef.__PVT__issued_cell = vlSelfRef.__Vdly__issued_cell;
    vlSelfRef.__PVT__respray_word = vlSelfRef.__Vdly__respray_word;
    vlSelfRef.reg_done = vlSelfRef.__Vdly__reg_done;
    vlSelfRef.__PVT__write_word = vlSelfRef.__Vdly__write_word;
    vlSelfRef.respray_valid = vlSelfRef.__Vdly__respray_valid;
    vlSelfRef.respray_first = vlSelfRef.__Vdly__respray_first;
    vlSelfRef.__PVT__ack_point = vlSelfRef.__Vdly__ack_point;
    vlSelfRef.__PVT__receiving = vlSelfRef.__Vdly__receiving;
    vlSelfRef.__PVT__reader_active = vlSelfRef.__Vdly__reader_active;
    vlSelfRef.__PVT__read_point = vlSelfRef.__Vdly__read_point;
    vlSelfRef.__PVT__issued = vlSelfRef.__Vdly__issued;
    vlSelfRef.__PVT__held = vlSelfRef.__Vdly__held;
    vlSelfRef.cell_ready = vlSelfRef.__Vdly__cell_ready;
    vlSelfRef.__PVT__dropping = vlSelfRef.__Vdly__dropping;
    vlSelfRef.__PVT__respray_active = vlSelfRef.__Vdly__respray_active;
    vlSelfRef.__PVT__up = vlSelfRef.__Vdly__up;
    vlSelfRef.__PVT__respray_point = vlSelfRef.__Vdly__respray_point;
    vlSelfRef.__PVT__write_point = vlSelfRef.__Vdly__write_point;
    vlSelfRef.__PVT__in_progress = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
                                          | (IData)(vlSelfRef.__PVT__receiving)));
    vlSelfRef.__PVT__drop = ((IData)(vlSelfRef.__PVT__dropping) 
                             & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready))));
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__VdfgRegularize_h21f134a6_0_0 = ((IData)(vlSelfRef.__PVT__respray_point) 
                                                != (IData)(vlSelfRef.__PVT__write_point));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__respray_start = ((~ (IData)(vlSelfRef.__PVT__up)) 
                                      & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                         & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                            & (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0))));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_ready));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.pointer_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_ready));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state = vlSelfRef.__PVT__rx_fifo__DOT__write_state;
    vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 0U;
    vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer;
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = vlSelfRef.__PVT__tx_fifo__DOT__output_valid;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state = vlSelfRef.__PVT__tx_fifo__DOT__read_state;
    vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 0U;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_room;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_room = vlSelfRef.__PVT__rx_fifo__DOT__write_room;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_at_write;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__reader_active = vlSelfRef.__PVT__reader_active;
    vlSelfRef.__Vdly__reader_word = vlSelfRef.__PVT__reader_word;
    vlSelfRef.__Vdly__held = vlSelfRef.__PVT__held;
    vlSelfRef.__Vdly__respray_active = vlSelfRef.__PVT__respray_active;
    vlSelfRef.__Vdly__respray_word = vlSelfRef.__PVT__respray_word;
    vlSelfRef.__Vdly__up = vlSelfRef.__PVT__up;
    vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__ack_point;
    vlSelfRef.__Vdly__read_point = vlSelfRef.__PVT__read_point;
    vlSelfRef.__Vdly__write_point = vlSelfRef.__PVT__write_point;
    vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__respray_point;
    vlSelfRef.__Vdly__reg_done = vlSelfRef.reg_done;
    vlSelfRef.__Vdly__dropping = vlSelfRef.__PVT__dropping;
    vlSelfRef.__Vdly__issued = vlSelfRef.__PVT__issued;
    vlSelfRef.__Vdly__respray_valid = vlSelfRef.respray_valid;
    vlSelfRef.__Vdly__respray_first = vlSelfRef.respray_first;
    vlSelfRef.__Vdly__write_word = vlSelfRef.__PVT__write_word;
    vlSelfRef.__Vdly__receiving = vlSelfRef.__PVT__receiving;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__registers__DOT__count = vlSelfRef.__PVT__registers__DOT__count;
    vlSelfRef.__Vdly__registers__DOT__dropped = vlSelfRef.__PVT__registers__DOT__dropped;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer;
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = vlSelfRef.__PVT__pointer_fifo__DOT__output_valid;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer;
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = vlSelfRef.__PVT__rx_fifo__DOT__output_valid;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 0U;
    vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 0U;
    vlSelfRef.__Vdly__merge_data = vlSelfRef.merge_data;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_room = vlSelfRef.__PVT__tx_fifo__DOT__write_room;
    vlSelfRef.__Vdly__message_in_ring = vlSelfRef.__PVT__message_in_ring;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__Vdly__reg_read_data = vlSelfRef.reg_read_data;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__3(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__12__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__12__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__12__gray;
    __Vfunc_tx_fifo__DOT__from_gray__12__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__12__value;
    __Vfunc_tx_fifo__DOT__from_gray__12__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__18__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__18__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__18__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__18__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__18____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__18____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__18__value;
    __Vfunc_pointer_fifo__DOT__from_gray__18__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__22__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__22__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__22__gray;
    __Vfunc_rx_fifo__DOT__from_gray__22__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__22__value;
    __Vfunc_rx_fifo__DOT__from_gray__22__value = 0;
    // Body
    if (vlSelfRef.__PVT__tx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U] 
            = (IData)(vlSelfRef.__PVT__ring_read_data);
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U] 
            = (IData)((vlSelfRef.__PVT__ring_read_data 
                       >> 0x00000020U));
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U] 
            = (((IData)(vlSelfRef.__PVT__issued_first) 
                << 7U) | (IData)(vlSelfRef.__PVT__issued_cell));
        vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0 
            = (0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x0fU > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x10U > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    }
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid) {
        vlSelfRef.__VdlyVal__ring__DOT__storage__v0 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data;
        vlSelfRef.__VdlyDim0__ring__DOT__storage__v0 
            = ((0x000001f8U & ((IData)(vlSelfRef.__PVT__write_point) 
                               << 3U)) | (IData)(vlSelfRef.__PVT__word_in));
        vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 1U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__merge_data = vlSelfRef.__PVT__rx_fifo__DOT__storage
            [(0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer))];
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__message_in_ring = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             <= (IData)(vlSelfRef.__PVT__ring_cells));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__18__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__18__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__18__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__18____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__18__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__18____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__18____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__18__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__18__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__18____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__18__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__18__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = __Vfunc_pointer_fifo__DOT__from_gray__18__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__22__gray = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__22__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__22__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__22__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__22____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__22__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__22__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = __Vfunc_rx_fifo__DOT__from_gray__22__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__12__gray = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__12__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__12__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__12__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__12__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__12__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__12__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__12__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__12__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__12__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__12__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__12__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__12__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__12____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__12__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__12__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_tx_fifo__DOT__from_gray__12__Vfuncout;
    vlSelfRef.__Vdly__reg_read_data = ((1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) 
                                               | (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_write)) 
                                              | (~ 
                                                 (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                                   | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)))))
                                        ? 0U : ((IData)(vlSelfRef.__PVT__registers__DOT__hit_status)
                                                 ? 
                                                ((0x00007f00U 
                                                  & (((IData)(7U) 
                                                      + (IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_level)) 
                                                     << 5U)) 
                                                 | (IData)(vlSelfRef.__PVT__ring_cells))
                                                 : 
                                                ((IData)(vlSelfRef.__PVT__registers__DOT__hit_count)
                                                  ? vlSelfRef.__PVT__registers__DOT__held
                                                  : vlSelfRef.__PVT__registers__DOT__dropped_held)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__4(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__16__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__16__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__16__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__16__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__16____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__16____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__16__value;
    __Vfunc_pointer_fifo__DOT__from_gray__16__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__20__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__20__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__20__gray;
    __Vfunc_rx_fifo__DOT__from_gray__20__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__20__value;
    __Vfunc_rx_fifo__DOT__from_gray__20__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__pointer_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.pointer_data;
        vlSelfRef.__VdlyDim0__pointer_fifo__DOT__storage__v0 
            = (3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (3U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (4U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__rx_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_data;
        vlSelfRef.__VdlyDim0__rx_fifo__DOT__storage__v0 
            = (0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x01ffU > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x0200U > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__16__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__16__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__16__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__16____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__16__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__16____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__16____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__16__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__16__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__16____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__16__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__16__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = __Vfunc_pointer_fifo__DOT__from_gray__16__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__20__gray = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__20__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__20__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__20__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__20____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__20__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__20__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_rx_fifo__DOT__from_gray__20__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__5(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*5:0*/ __Vtableidx2;
    __Vtableidx2 = 0;
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__held = 0U;
        vlSelfRef.__Vdly__up = 0U;
        vlSelfRef.__Vdly__ack_point = 0U;
        vlSelfRef.__Vdly__read_point = 0U;
        vlSelfRef.__Vdly__write_point = 0U;
        vlSelfRef.__Vdly__respray_point = 0U;
        vlSelfRef.__Vdly__write_word = 0U;
        vlSelfRef.__Vdly__receiving = 0U;
    } else {
        if (vlSelfRef.__PVT__held) {
            if ((1U & ((~ (IData)(vlSelfRef.__PVT__sync_waiting)) 
                       | (IData)(vlSelfRef.__PVT__take_sync)))) {
                vlSelfRef.__Vdly__held = 0U;
            }
        } else {
            vlSelfRef.__Vdly__held = vlSelfRef.__PVT__pointer_read_valid;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid) 
             & (7U == (IData)(vlSelfRef.__PVT__word_in)))) {
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__write_point)));
        }
        if (((IData)(vlSelfRef.__PVT__up) & (~ (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__up = 0U;
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__ack_point;
        } else if (vlSelfRef.__PVT__take_sync) {
            vlSelfRef.__Vdly__up = 1U;
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__held_data) 
                                               >> 7U));
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & (IData)(vlSelfRef.__PVT__held_data));
        } else if (vlSelfRef.__PVT__message) {
            if (((1U == (3U & ((IData)(vlSelfRef.__PVT__held_data) 
                               >> 0x0000000eU))) | (IData)(vlSelfRef.__PVT__ack_passes_read))) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__held_data) 
                                                   >> 7U));
            } else if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(1U) 
                                                   + (IData)(vlSelfRef.__PVT__read_point)));
            }
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
        } else if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(1U) 
                                               + (IData)(vlSelfRef.__PVT__read_point)));
        }
        if ((((~ (IData)(vlSelfRef.__PVT__up)) & (IData)(vlSelfRef.__PVT__respray_active)) 
             & (7U == (IData)(vlSelfRef.__PVT__respray_word)))) {
            vlSelfRef.__Vdly__respray_point = (0x0000007fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__respray_point)));
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(1U) 
                                              + (IData)(vlSelfRef.__PVT__respray_point)));
        }
        if (vlSelfRef.__PVT__drop) {
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__write_point;
            vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__write_point;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid) {
            vlSelfRef.__Vdly__write_word = (7U & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__word_in)));
            vlSelfRef.__Vdly__receiving = (7U != (IData)(vlSelfRef.__PVT__word_in));
        }
    }
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)) 
                                  & (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                      | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                     | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)));
    vlSelfRef.__Vdly__dropping = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset))) 
                                  && (((~ (IData)(vlSelfRef.__PVT__drop)) 
                                       & (IData)(vlSelfRef.__PVT__sync_waiting)) 
                                      & (IData)(vlSelfRef.__PVT__respray_left)));
    __Vtableidx2 = (((IData)(vlSelfRef.__PVT__respray_word) 
                     << 3U) | (((IData)(vlSelfRef.__PVT__respray_active) 
                                << 2U) | (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)));
    if ((1U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx2])) {
        vlSelfRef.__Vdly__respray_active = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
            [__Vtableidx2];
    }
    if ((2U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx2])) {
        vlSelfRef.__Vdly__respray_word = Vtb_link_queue__ConstPool__TABLE_h3de31b65_0
            [__Vtableidx2];
    }
    vlSelfRef.__Vdly__respray_valid = Vtb_link_queue__ConstPool__TABLE_h1225ba16_0
        [__Vtableidx2];
    vlSelfRef.__Vdly__respray_first = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
        [__Vtableidx2];
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__6(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__6\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer;
    vlSelfRef.__Vdly__ring_read_data = vlSelfRef.__PVT__ring_read_data;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    vlSelfRef.__Vdly__registers__DOT__held = vlSelfRef.__PVT__registers__DOT__held;
    vlSelfRef.__Vdly__registers__DOT__dropped_held 
        = vlSelfRef.__PVT__registers__DOT__dropped_held;
    vlSelfRef.__Vdly__held_data = vlSelfRef.__PVT__held_data;
    vlSelfRef.__Vdly__ack_passes_read = vlSelfRef.__PVT__ack_passes_read;
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0\n"); );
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
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__9(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__9\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & ((~ (IData)(vlSelfRef.__PVT__up)) | (IData)(vlSelfRef.__PVT__reader_active)))) {
        vlSelfRef.__Vdly__ring_read_data = vlSelfRef.__PVT__ring__DOT__storage
            [((IData)(vlSelfRef.__PVT__up) ? ((0x000001f8U 
                                               & ((IData)(vlSelfRef.__PVT__reader_cell) 
                                                  << 3U)) 
                                              | (IData)(vlSelfRef.__PVT__reader_word))
               : ((0x000001f8U & ((IData)(vlSelfRef.__PVT__respray_point) 
                                  << 3U)) | ((IData)(vlSelfRef.__PVT__respray_active)
                                              ? (IData)(vlSelfRef.__PVT__respray_word)
                                              : 0U)))];
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    if (vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__registers__DOT__held = 0U;
        vlSelfRef.__Vdly__registers__DOT__dropped_held = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__core_snapshot) {
        vlSelfRef.__Vdly__registers__DOT__held = vlSelfRef.__PVT__registers__DOT__count;
        vlSelfRef.__Vdly__registers__DOT__dropped_held 
            = vlSelfRef.__PVT__registers__DOT__dropped;
    }
    if (vlSelfRef.__PVT__registers__DOT__restart) {
        vlSelfRef.__Vdly__registers__DOT__count = 0U;
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)
              ? 0U : (IData)(vlSelfRef.__PVT__respray_dropped));
    } else {
        vlSelfRef.__Vdly__registers__DOT__count = vlSelfRef.__PVT__registers__DOT__count;
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            (vlSelfRef.__PVT__registers__DOT__dropped 
             + (IData)(vlSelfRef.__PVT__respray_dropped));
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__held_data = vlSelfRef.__PVT__pointer_read_data;
        vlSelfRef.__Vdly__ack_passes_read = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             > (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__read_point) 
                                                   - (IData)(vlSelfRef.__PVT__ack_point))));
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__10(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__reader_active = 0U;
        vlSelfRef.__Vdly__reader_word = 0U;
        vlSelfRef.__Vdly__issued = 0U;
        vlSelfRef.__Vdly__issued_first = 0U;
        vlSelfRef.__Vdly__issued_cell = 0U;
    } else {
        vlSelfRef.__Vdly__issued = ((IData)(vlSelfRef.__PVT__up) 
                                    & (IData)(vlSelfRef.__PVT__reader_active));
        vlSelfRef.__Vdly__issued_first = (0U == (IData)(vlSelfRef.__PVT__reader_word));
        if (vlSelfRef.__PVT__up) {
            if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__reader_active = 1U;
                vlSelfRef.__Vdly__reader_word = 0U;
            } else if (vlSelfRef.__PVT__reader_active) {
                vlSelfRef.__Vdly__reader_word = (7U 
                                                 & ((IData)(1U) 
                                                    + (IData)(vlSelfRef.__PVT__reader_word)));
                if ((7U == (IData)(vlSelfRef.__PVT__reader_word))) {
                    vlSelfRef.__Vdly__reader_active = 0U;
                }
            }
        } else {
            vlSelfRef.__Vdly__reader_active = 0U;
        }
        vlSelfRef.__Vdly__issued_cell = vlSelfRef.__PVT__reader_cell;
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__11(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__14__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__14__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__14__gray;
    __Vfunc_tx_fifo__DOT__from_gray__14__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__14__value;
    __Vfunc_tx_fifo__DOT__from_gray__14__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    __Vfunc_tx_fifo__DOT__from_gray__14__gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__14__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__14__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__14__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__14__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__14__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__14__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__14__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__14__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__14__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__14__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__14__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__14__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__14____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__14__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__14__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read 
        = __Vfunc_tx_fifo__DOT__from_gray__14__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__12(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__12\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_read_data = vlSelfRef.__PVT__pointer_read_data;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__13(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__13\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__cell_ready = vlSelfRef.cell_ready;
    vlSelfRef.__Vdly__reader_cell = vlSelfRef.__PVT__reader_cell;
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__restart = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) 
                                                | (IData)(vlSymsp->TOP.__VdfgRegularize_h6e95ff9d_0_0));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__15(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__15\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_gray;
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_read_data = vlSelfRef.__PVT__pointer_fifo__DOT__storage
            [(3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer))];
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__16(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__cell_ready = ((((((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)) 
                                        & (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                      & (~ ((IData)(vlSelfRef.__PVT__ring_cells) 
                                            >> 6U))) 
                                     & (0U == (0x78U 
                                               & (IData)(vlSelfRef.__PVT__unsent_cells)))) 
                                    & ((~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                           & (0x0000003fU 
                                              == (0x0000003fU 
                                                  & (IData)(vlSelfRef.__PVT__ring_cells))))) 
                                       & (~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                             & (7U 
                                                == 
                                                (7U 
                                                 & (IData)(vlSelfRef.__PVT__unsent_cells)))))));
    if (vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__reader_cell = 0U;
    } else if (vlSelfRef.__PVT__up) {
        if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__reader_cell = vlSelfRef.__PVT__read_point;
        }
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__19(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__framer_up_sync__DOT__stable = vlSelfRef.__PVT__framer_up_sync__DOT__stable;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = vlSelfRef.__PVT__rx_fifo__DOT__read_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__20(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__15__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__15__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__15__value;
    __Vfunc_tx_fifo__DOT__to_gray__15__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__17__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__17__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__17__value;
    __Vfunc_pointer_fifo__DOT__to_gray__17__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__21__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__21__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__21__value;
    __Vfunc_rx_fifo__DOT__to_gray__21__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__17__value = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__17__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__17__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__17__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__17__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__21__value = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__21__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__21__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__21__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = __Vfunc_rx_fifo__DOT__to_gray__21__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = 0U;
    }
    if (vlSelfRef.__PVT__tx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer 
            = (0x0000001fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
    __Vfunc_tx_fifo__DOT__to_gray__15__value = (0x0000001fU 
                                                & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch)));
    __Vfunc_tx_fifo__DOT__to_gray__15__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__15__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__15__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = __Vfunc_tx_fifo__DOT__to_gray__15__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__frame_busy) 
                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__frame_start)))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 0U;
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__21(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__21\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__19__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__19__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__19__value;
    __Vfunc_pointer_fifo__DOT__to_gray__19__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__23__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__23__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__23__value;
    __Vfunc_rx_fifo__DOT__to_gray__23__value = 0;
    // Body
    vlSelfRef.__Vdly__framer_up_sync__DOT__stable = vlSelfRef.__PVT__framer_up_sync__DOT__meta;
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
            = (7U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch) 
           | ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
              & (~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    __Vfunc_pointer_fifo__DOT__to_gray__19__value = 
        (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
               + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch)));
    __Vfunc_pointer_fifo__DOT__to_gray__19__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__19__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__19__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__19__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable) 
             | ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid = 0U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer 
            = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    __Vfunc_rx_fifo__DOT__to_gray__23__value = (0x000003ffU 
                                                & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch)));
    __Vfunc_rx_fifo__DOT__to_gray__23__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__23__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__23__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = __Vfunc_rx_fifo__DOT__to_gray__23__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_hold))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 0U;
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__23(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__23\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSelfRef.__PVT__framer_up_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable;
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_ready));
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__25(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__25\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__13__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__13__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__13__value;
    __Vfunc_tx_fifo__DOT__to_gray__13__value = 0;
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__13__value = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__13__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__13__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__13__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = __Vfunc_tx_fifo__DOT__to_gray__13__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__session;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__28(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset));
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = (1U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__29(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__29\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSymsp->TOP.tb_link_queue__DOT__far_core_reset;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSymsp->TOP.tb_link_queue__DOT__far_core_reset;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__31(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__31\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSymsp->TOP.tb_link_queue__DOT__far_core_reset;
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__ack_passes_read = vlSelfRef.__Vdly__ack_passes_read;
    vlSelfRef.__PVT__ring_read_data = vlSelfRef.__Vdly__ring_read_data;
    vlSelfRef.__PVT__tx_fifo__DOT__commit_gray = vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray;
    vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__write_reset_sync__DOT__stable;
    vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_read_data = vlSelfRef.__Vdly__pointer_read_data;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_gray = vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__read_gray = vlSelfRef.__Vdly__rx_fifo__DOT__read_gray;
    vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    vlSelfRef.__PVT__framer_up_sync__DOT__meta = vlSelfRef.__Vdly__framer_up_sync__DOT__meta;
    vlSelfRef.__PVT__registers__DOT__held = vlSelfRef.__Vdly__registers__DOT__held;
    vlSelfRef.__PVT__registers__DOT__count = vlSelfRef.__Vdly__registers__DOT__count;
    vlSelfRef.__PVT__registers__DOT__dropped_held = vlSelfRef.__Vdly__registers__DOT__dropped_held;
    vlSelfRef.__PVT__registers__DOT__dropped = vlSelfRef.__Vdly__registers__DOT__dropped;
    if (vlSelfRef.__VdlySet__ring__DOT__storage__v0) {
        vlSelfRef.__PVT__ring__DOT__storage[vlSelfRef.__VdlyDim0__ring__DOT__storage__v0] 
            = vlSelfRef.__VdlyVal__ring__DOT__storage__v0;
    }
    if (vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0) {
        vlSelfRef.__PVT__tx_fifo__DOT__storage[vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0][0U] 
            = vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U];
        vlSelfRef.__PVT__tx_fifo__DOT__storage[vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0][1U] 
            = vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U];
        vlSelfRef.__PVT__tx_fifo__DOT__storage[vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0][2U] 
            = vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U];
    }
    vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_state_sync__DOT__stable;
    vlSelfRef.merge_data = vlSelfRef.__Vdly__merge_data;
    vlSelfRef.__PVT__message_in_ring = vlSelfRef.__Vdly__message_in_ring;
    vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read;
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer;
    vlSelfRef.reg_read_data = vlSelfRef.__Vdly__reg_read_data;
    vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write 
        = vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write;
    vlSelfRef.__PVT__held_data = vlSelfRef.__Vdly__held_data;
    vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read = vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read;
    vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer = vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer;
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer = vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer;
    vlSelfRef.__PVT__pointer_fifo__DOT__output_valid 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid;
    vlSelfRef.__PVT__pointer_fifo__DOT__read_state 
        = vlSelfRef.__Vdly__pointer_fifo__DOT__read_state;
    vlSelfRef.__PVT__tx_fifo__DOT__write_room = vlSelfRef.__Vdly__tx_fifo__DOT__write_room;
    vlSelfRef.__PVT__framer_up_sync__DOT__stable = vlSelfRef.__Vdly__framer_up_sync__DOT__stable;
    vlSelfRef.__PVT__rx_fifo__DOT__output_valid = vlSelfRef.__Vdly__rx_fifo__DOT__output_valid;
    vlSelfRef.__PVT__rx_fifo__DOT__read_state = vlSelfRef.__Vdly__rx_fifo__DOT__read_state;
    vlSelfRef.__PVT__tx_fifo__DOT__write_state = vlSelfRef.__Vdly__tx_fifo__DOT__write_state;
    vlSelfRef.__PVT__tx_fifo__DOT__write_used = (0x0000001fU 
                                                 & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                                                    - (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_at_write)));
    vlSelfRef.__PVT__pointer_read_valid = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
                                           & (0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)));
    vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush 
        = ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))));
    vlSelfRef.__PVT__tx_write_ready = ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)) 
                                       & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_room));
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.cell_ready = vlSelfRef.__Vdly__cell_ready;
    vlSelfRef.__PVT__reader_word = vlSelfRef.__Vdly__reader_word;
    vlSelfRef.__PVT__issued_first = vlSelfRef.__Vdly__issued_first;
    vlSelfRef.__PVT__reader_cell = vlSelfRef.__Vdly__reader_cell;
    vlSelfRef.__PVT__issued_cell = vlSelfRef.__Vdly__issued_cell;
    vlSelfRef.__PVT__respray_word = vlSelfRef.__Vdly__respray_word;
    vlSelfRef.respray_valid = vlSelfRef.__Vdly__respray_valid;
    vlSelfRef.respray_first = vlSelfRef.__Vdly__respray_first;
    vlSelfRef.reg_done = vlSelfRef.__Vdly__reg_done;
    vlSelfRef.__PVT__write_word = vlSelfRef.__Vdly__write_word;
    vlSelfRef.__PVT__ack_point = vlSelfRef.__Vdly__ack_point;
    vlSelfRef.__PVT__dropping = vlSelfRef.__Vdly__dropping;
    vlSelfRef.__PVT__receiving = vlSelfRef.__Vdly__receiving;
    vlSelfRef.__PVT__respray_point = vlSelfRef.__Vdly__respray_point;
    vlSelfRef.__PVT__reader_active = vlSelfRef.__Vdly__reader_active;
    vlSelfRef.__PVT__read_point = vlSelfRef.__Vdly__read_point;
    vlSelfRef.__PVT__respray_active = vlSelfRef.__Vdly__respray_active;
    vlSelfRef.__PVT__issued = vlSelfRef.__Vdly__issued;
    vlSelfRef.__PVT__held = vlSelfRef.__Vdly__held;
    vlSelfRef.__PVT__write_point = vlSelfRef.__Vdly__write_point;
    vlSelfRef.__PVT__up = vlSelfRef.__Vdly__up;
    vlSelfRef.__PVT__drop = ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                             & (IData)(vlSelfRef.__PVT__dropping));
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | ((IData)(vlSelfRef.__PVT__respray_point) 
                                        != (IData)(vlSelfRef.__PVT__write_point)));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__in_progress = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid) 
                                    | (IData)(vlSelfRef.__PVT__receiving));
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_ready));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.pointer_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_ready));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__3(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__24__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__24__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__24__gray;
    __Vfunc_tx_fifo__DOT__from_gray__24__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__24__value;
    __Vfunc_tx_fifo__DOT__from_gray__24__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__30__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__30__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__30__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__30__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__30____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__30____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__30__value;
    __Vfunc_pointer_fifo__DOT__from_gray__30__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__34__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__34__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__34__gray;
    __Vfunc_rx_fifo__DOT__from_gray__34__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__34__value;
    __Vfunc_rx_fifo__DOT__from_gray__34__value = 0;
    // Body
    if (vlSelfRef.__PVT__tx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U] 
            = (IData)(vlSelfRef.__PVT__ring_read_data);
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U] 
            = (IData)((vlSelfRef.__PVT__ring_read_data 
                       >> 0x00000020U));
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U] 
            = (((IData)(vlSelfRef.__PVT__issued_first) 
                << 7U) | (IData)(vlSelfRef.__PVT__issued_cell));
        vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0 
            = (0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x0fU > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x10U > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    }
    if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid))) {
        vlSelfRef.__VdlyVal__ring__DOT__storage__v0 
            = vlSymsp->TOP.tb_link_queue__DOT__cell_data;
        vlSelfRef.__VdlyDim0__ring__DOT__storage__v0 
            = ((0x000001f8U & ((IData)(vlSelfRef.__PVT__write_point) 
                               << 3U)) | (IData)(vlSelfRef.__PVT__word_in));
        vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 1U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__merge_data = vlSelfRef.__PVT__rx_fifo__DOT__storage
            [(0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer))];
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__message_in_ring = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             <= (IData)(vlSelfRef.__PVT__ring_cells));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__30__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__30__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__30__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__30____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__30__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__30____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__30____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__30__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__30__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__30____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__30__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__30__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = __Vfunc_pointer_fifo__DOT__from_gray__30__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__34__gray = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__34__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__34__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__34__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__34____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__34__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__34__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = __Vfunc_rx_fifo__DOT__from_gray__34__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__24__gray = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__24__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__24__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__24__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__24__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__24__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__24__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__24__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__24__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__24__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__24__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__24__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__24__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__24____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__24__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__24__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_tx_fifo__DOT__from_gray__24__Vfuncout;
    vlSelfRef.__Vdly__reg_read_data = ((1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) 
                                               | (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_write)) 
                                              | (~ 
                                                 (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                                   | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)))))
                                        ? 0U : ((IData)(vlSelfRef.__PVT__registers__DOT__hit_status)
                                                 ? 
                                                ((0x00007f00U 
                                                  & (((IData)(7U) 
                                                      + (IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_level)) 
                                                     << 5U)) 
                                                 | (IData)(vlSelfRef.__PVT__ring_cells))
                                                 : 
                                                ((IData)(vlSelfRef.__PVT__registers__DOT__hit_count)
                                                  ? vlSelfRef.__PVT__registers__DOT__held
                                                  : vlSelfRef.__PVT__registers__DOT__dropped_held)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__4(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__28__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__28__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__28__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__28__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__28____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__28____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__28__value;
    __Vfunc_pointer_fifo__DOT__from_gray__28__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__32__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__32__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__32__gray;
    __Vfunc_rx_fifo__DOT__from_gray__32__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__32__value;
    __Vfunc_rx_fifo__DOT__from_gray__32__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__pointer_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.pointer_data;
        vlSelfRef.__VdlyDim0__pointer_fifo__DOT__storage__v0 
            = (3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (3U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (4U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__rx_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_data;
        vlSelfRef.__VdlyDim0__rx_fifo__DOT__storage__v0 
            = (0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x01ffU > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x0200U > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__28__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__28__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__28__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__28____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__28__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__28____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__28____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__28__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__28__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__28____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__28__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__28__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = __Vfunc_pointer_fifo__DOT__from_gray__28__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__32__gray = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__32__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__32__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__32__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__32____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__32__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__32__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_rx_fifo__DOT__from_gray__32__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__5(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__held = 0U;
        vlSelfRef.__Vdly__up = 0U;
        vlSelfRef.__Vdly__ack_point = 0U;
        vlSelfRef.__Vdly__read_point = 0U;
        vlSelfRef.__Vdly__write_point = 0U;
        vlSelfRef.__Vdly__respray_point = 0U;
        vlSelfRef.__Vdly__write_word = 0U;
        vlSelfRef.__Vdly__receiving = 0U;
    } else {
        if (vlSelfRef.__PVT__held) {
            if ((1U & ((~ (IData)(vlSelfRef.__PVT__sync_waiting)) 
                       | (IData)(vlSelfRef.__PVT__take_sync)))) {
                vlSelfRef.__Vdly__held = 0U;
            }
        } else {
            vlSelfRef.__Vdly__held = vlSelfRef.__PVT__pointer_read_valid;
        }
        if ((((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
              >> 1U) & (7U == (IData)(vlSelfRef.__PVT__word_in)))) {
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__write_point)));
        }
        if (((IData)(vlSelfRef.__PVT__up) & (~ (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__up = 0U;
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__ack_point;
        } else if (vlSelfRef.__PVT__take_sync) {
            vlSelfRef.__Vdly__up = 1U;
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__held_data) 
                                               >> 7U));
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & (IData)(vlSelfRef.__PVT__held_data));
        } else if (vlSelfRef.__PVT__message) {
            if (((1U == (3U & ((IData)(vlSelfRef.__PVT__held_data) 
                               >> 0x0000000eU))) | (IData)(vlSelfRef.__PVT__ack_passes_read))) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__held_data) 
                                                   >> 7U));
            } else if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(1U) 
                                                   + (IData)(vlSelfRef.__PVT__read_point)));
            }
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
        } else if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(1U) 
                                               + (IData)(vlSelfRef.__PVT__read_point)));
        }
        if ((((~ (IData)(vlSelfRef.__PVT__up)) & (IData)(vlSelfRef.__PVT__respray_active)) 
             & (7U == (IData)(vlSelfRef.__PVT__respray_word)))) {
            vlSelfRef.__Vdly__respray_point = (0x0000007fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__respray_point)));
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(1U) 
                                              + (IData)(vlSelfRef.__PVT__respray_point)));
        }
        if (vlSelfRef.__PVT__drop) {
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__write_point;
            vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__write_point;
        }
        if ((2U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid))) {
            vlSelfRef.__Vdly__write_word = (7U & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__word_in)));
            vlSelfRef.__Vdly__receiving = (7U != (IData)(vlSelfRef.__PVT__word_in));
        }
    }
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)) 
                                  & (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                      | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                     | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)));
    vlSelfRef.__Vdly__dropping = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset))) 
                                  && ((((~ (IData)(vlSelfRef.__PVT__drop)) 
                                        & (IData)(vlSelfRef.__PVT__sync_waiting)) 
                                       & (IData)(vlSelfRef.__PVT__respray_left)) 
                                      & (~ (0U != (0x03fdU 
                                                   & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__VdfgRegularize_h6e95ff9d_0_1))))));
    vlSelfRef.__Vdly__cell_ready = ((((((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)) 
                                        & (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                      & (~ ((IData)(vlSelfRef.__PVT__ring_cells) 
                                            >> 6U))) 
                                     & (0U == (0x78U 
                                               & (IData)(vlSelfRef.__PVT__unsent_cells)))) 
                                    & ((~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                           & (0x0000003fU 
                                              == (0x0000003fU 
                                                  & (IData)(vlSelfRef.__PVT__ring_cells))))) 
                                       & (~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                             & (7U 
                                                == 
                                                (7U 
                                                 & (IData)(vlSelfRef.__PVT__unsent_cells)))))));
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0430U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0431U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0432U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__9(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__9\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    if (vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__registers__DOT__dropped_held = 0U;
        vlSelfRef.__Vdly__registers__DOT__held = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__core_snapshot) {
        vlSelfRef.__Vdly__registers__DOT__dropped_held 
            = vlSelfRef.__PVT__registers__DOT__dropped;
        vlSelfRef.__Vdly__registers__DOT__held = vlSelfRef.__PVT__registers__DOT__count;
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__registers__DOT__restart) {
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)
              ? 0U : (IData)(vlSelfRef.__PVT__respray_dropped));
        vlSelfRef.__Vdly__registers__DOT__count = ((IData)(vlSelfRef.__PVT__respray_start) 
                                                   & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)));
    } else {
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            (vlSelfRef.__PVT__registers__DOT__dropped 
             + (IData)(vlSelfRef.__PVT__respray_dropped));
        vlSelfRef.__Vdly__registers__DOT__count = (vlSelfRef.__PVT__registers__DOT__count 
                                                   + (IData)(vlSelfRef.__PVT__respray_start));
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__held_data = vlSelfRef.__PVT__pointer_read_data;
        vlSelfRef.__Vdly__ack_passes_read = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             > (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__read_point) 
                                                   - (IData)(vlSelfRef.__PVT__ack_point))));
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__stable = vlSelfRef.__PVT__framer_up_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__11(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__26__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__26__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__26__gray;
    __Vfunc_tx_fifo__DOT__from_gray__26__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__26__value;
    __Vfunc_tx_fifo__DOT__from_gray__26__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    __Vfunc_tx_fifo__DOT__from_gray__26__gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__26__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__26__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__26__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__26__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__26__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__26__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__26__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__26__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__26__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__26__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__26__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__26__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__26____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__26__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__26__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read 
        = __Vfunc_tx_fifo__DOT__from_gray__26__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__15(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__15\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*5:0*/ __Vtableidx3;
    __Vtableidx3 = 0;
    // Body
    __Vtableidx3 = (((IData)(vlSelfRef.__PVT__respray_word) 
                     << 3U) | (((IData)(vlSelfRef.__PVT__respray_active) 
                                << 2U) | (((IData)(vlSelfRef.__PVT__respray_start) 
                                           << 1U) | (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset))));
    if ((1U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx3])) {
        vlSelfRef.__Vdly__respray_active = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
            [__Vtableidx3];
    }
    if ((2U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx3])) {
        vlSelfRef.__Vdly__respray_word = Vtb_link_queue__ConstPool__TABLE_h3de31b65_0
            [__Vtableidx3];
    }
    vlSelfRef.__Vdly__respray_valid = Vtb_link_queue__ConstPool__TABLE_h1225ba16_0
        [__Vtableidx3];
    vlSelfRef.__Vdly__respray_first = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
        [__Vtableidx3];
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__16(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & ((~ (IData)(vlSelfRef.__PVT__up)) | (IData)(vlSelfRef.__PVT__reader_active)))) {
        vlSelfRef.__Vdly__ring_read_data = vlSelfRef.__PVT__ring__DOT__storage
            [((IData)(vlSelfRef.__PVT__up) ? ((0x000001f8U 
                                               & ((IData)(vlSelfRef.__PVT__reader_cell) 
                                                  << 3U)) 
                                              | (IData)(vlSelfRef.__PVT__reader_word))
               : ((0x000001f8U & ((IData)(vlSelfRef.__PVT__respray_point) 
                                  << 3U)) | ((IData)(vlSelfRef.__PVT__respray_active)
                                              ? (IData)(vlSelfRef.__PVT__respray_word)
                                              : 0U)))];
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_gray;
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_read_data = vlSelfRef.__PVT__pointer_fifo__DOT__storage
            [(3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer))];
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__session;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__22(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__27__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__27__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__27__value;
    __Vfunc_tx_fifo__DOT__to_gray__27__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__29__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__29__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__29__value;
    __Vfunc_pointer_fifo__DOT__to_gray__29__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__33__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__33__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__33__value;
    __Vfunc_rx_fifo__DOT__to_gray__33__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__29__value = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__29__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__29__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__29__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__29__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__33__value = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__33__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__33__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__33__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = __Vfunc_rx_fifo__DOT__to_gray__33__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = 0U;
    }
    if (vlSelfRef.__PVT__tx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer 
            = (0x0000001fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
    __Vfunc_tx_fifo__DOT__to_gray__27__value = (0x0000001fU 
                                                & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch)));
    __Vfunc_tx_fifo__DOT__to_gray__27__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__27__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__27__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = __Vfunc_tx_fifo__DOT__to_gray__27__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__frame_busy) 
                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__frame_start)))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 0U;
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__23(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__23\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__31__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__31__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__31__value;
    __Vfunc_pointer_fifo__DOT__to_gray__31__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__35__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__35__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__35__value;
    __Vfunc_rx_fifo__DOT__to_gray__35__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
            = (7U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch) 
           | ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
              & (~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    __Vfunc_pointer_fifo__DOT__to_gray__31__value = 
        (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
               + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch)));
    __Vfunc_pointer_fifo__DOT__to_gray__31__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__31__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__31__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__31__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable) 
             | ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid = 0U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer 
            = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    __Vfunc_rx_fifo__DOT__to_gray__35__value = (0x000003ffU 
                                                & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch)));
    __Vfunc_rx_fifo__DOT__to_gray__35__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__35__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__35__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = __Vfunc_rx_fifo__DOT__to_gray__35__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_hold) 
                      >> 1U))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 0U;
    }
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_ready) 
                                                   >> 1U));
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__27(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__27\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__25__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__25__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__25__value;
    __Vfunc_tx_fifo__DOT__to_gray__25__value = 0;
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__25__value = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__25__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__25__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__25__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = __Vfunc_tx_fifo__DOT__to_gray__25__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__30(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__30\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                 >> 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                 >> 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                 >> 1U));
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__reader_word = vlSelfRef.__Vdly__reader_word;
    vlSelfRef.__PVT__issued_first = vlSelfRef.__Vdly__issued_first;
    vlSelfRef.__PVT__reader_cell = vlSelfRef.__Vdly__reader_cell;
    vlSelfRef.__PVT__issued_cell = vlSelfRef.__Vdly__issued_cell;
    vlSelfRef.__PVT__respray_word = vlSelfRef.__Vdly__respray_word;
    vlSelfRef.reg_done = vlSelfRef.__Vdly__reg_done;
    vlSelfRef.__PVT__write_word = vlSelfRef.__Vdly__write_word;
    vlSelfRef.respray_valid = vlSelfRef.__Vdly__respray_valid;
    vlSelfRef.respray_first = vlSelfRef.__Vdly__respray_first;
    vlSelfRef.__PVT__ack_point = vlSelfRef.__Vdly__ack_point;
    vlSelfRef.__PVT__receiving = vlSelfRef.__Vdly__receiving;
    vlSelfRef.__PVT__reader_active = vlSelfRef.__Vdly__reader_active;
    vlSelfRef.__PVT__read_point = vlSelfRef.__Vdly__read_point;
    vlSelfRef.__PVT__issued = vlSelfRef.__Vdly__issued;
    vlSelfRef.__PVT__held = vlSelfRef.__Vdly__held;
    vlSelfRef.cell_ready = vlSelfRef.__Vdly__cell_ready;
    vlSelfRef.__PVT__dropping = vlSelfRef.__Vdly__dropping;
    vlSelfRef.__PVT__respray_active = vlSelfRef.__Vdly__respray_active;
    vlSelfRef.__PVT__up = vlSelfRef.__Vdly__up;
    vlSelfRef.__PVT__respray_point = vlSelfRef.__Vdly__respray_point;
    vlSelfRef.__PVT__write_point = vlSelfRef.__Vdly__write_point;
    vlSelfRef.__PVT__in_progress = (1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
                                           >> 1U) | (IData)(vlSelfRef.__PVT__receiving)));
    vlSelfRef.__PVT__drop = ((IData)(vlSelfRef.__PVT__dropping) 
                             & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                      >> 1U))));
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__VdfgRegularize_h21f134a6_0_0 = ((IData)(vlSelfRef.__PVT__respray_point) 
                                                != (IData)(vlSelfRef.__PVT__write_point));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__respray_start = ((~ (IData)(vlSelfRef.__PVT__up)) 
                                      & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                          >> 1U) & 
                                         ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                          & (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0))));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_ready));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.pointer_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_ready));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__3(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__36__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__36__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__36__gray;
    __Vfunc_tx_fifo__DOT__from_gray__36__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__36__value;
    __Vfunc_tx_fifo__DOT__from_gray__36__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__42__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__42__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__42__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__42__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__42____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__42____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__42__value;
    __Vfunc_pointer_fifo__DOT__from_gray__42__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__46__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__46__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__46__gray;
    __Vfunc_rx_fifo__DOT__from_gray__46__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__46__value;
    __Vfunc_rx_fifo__DOT__from_gray__46__value = 0;
    // Body
    if (vlSelfRef.__PVT__tx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U] 
            = (IData)(vlSelfRef.__PVT__ring_read_data);
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U] 
            = (IData)((vlSelfRef.__PVT__ring_read_data 
                       >> 0x00000020U));
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U] 
            = (((IData)(vlSelfRef.__PVT__issued_first) 
                << 7U) | (IData)(vlSelfRef.__PVT__issued_cell));
        vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0 
            = (0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x0fU > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x10U > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    }
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid) {
        vlSelfRef.__VdlyVal__ring__DOT__storage__v0 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data;
        vlSelfRef.__VdlyDim0__ring__DOT__storage__v0 
            = ((0x000001f8U & ((IData)(vlSelfRef.__PVT__write_point) 
                               << 3U)) | (IData)(vlSelfRef.__PVT__word_in));
        vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 1U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__merge_data = vlSelfRef.__PVT__rx_fifo__DOT__storage
            [(0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer))];
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__message_in_ring = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             <= (IData)(vlSelfRef.__PVT__ring_cells));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__42__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__42__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__42__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__42____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__42__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__42____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__42____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__42__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__42__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__42____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__42__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__42__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = __Vfunc_pointer_fifo__DOT__from_gray__42__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__46__gray = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__46__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__46__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__46__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__46____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__46__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__46__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = __Vfunc_rx_fifo__DOT__from_gray__46__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__36__gray = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__36__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__36__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__36__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__36__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__36__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__36__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__36__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__36__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__36__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__36__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__36__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__36__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__36____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__36__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__36__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_tx_fifo__DOT__from_gray__36__Vfuncout;
    vlSelfRef.__Vdly__reg_read_data = ((1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) 
                                               | (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_write)) 
                                              | (~ 
                                                 (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                                   | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)))))
                                        ? 0U : ((IData)(vlSelfRef.__PVT__registers__DOT__hit_status)
                                                 ? 
                                                ((0x00007f00U 
                                                  & (((IData)(7U) 
                                                      + (IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_level)) 
                                                     << 5U)) 
                                                 | (IData)(vlSelfRef.__PVT__ring_cells))
                                                 : 
                                                ((IData)(vlSelfRef.__PVT__registers__DOT__hit_count)
                                                  ? vlSelfRef.__PVT__registers__DOT__held
                                                  : vlSelfRef.__PVT__registers__DOT__dropped_held)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__4(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__40__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__40__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__40__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__40__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__40____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__40____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__40__value;
    __Vfunc_pointer_fifo__DOT__from_gray__40__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__44__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__44__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__44__gray;
    __Vfunc_rx_fifo__DOT__from_gray__44__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__44__value;
    __Vfunc_rx_fifo__DOT__from_gray__44__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__pointer_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.pointer_data;
        vlSelfRef.__VdlyDim0__pointer_fifo__DOT__storage__v0 
            = (3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (3U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (4U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__rx_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_data;
        vlSelfRef.__VdlyDim0__rx_fifo__DOT__storage__v0 
            = (0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x01ffU > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x0200U > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__40__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__40__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__40__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__40____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__40__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__40____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__40____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__40__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__40__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__40____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__40__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__40__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = __Vfunc_pointer_fifo__DOT__from_gray__40__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__44__gray = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__44__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__44__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__44__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__44____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__44__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__44__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_rx_fifo__DOT__from_gray__44__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__5(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*5:0*/ __Vtableidx4;
    __Vtableidx4 = 0;
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__held = 0U;
        vlSelfRef.__Vdly__up = 0U;
        vlSelfRef.__Vdly__ack_point = 0U;
        vlSelfRef.__Vdly__read_point = 0U;
        vlSelfRef.__Vdly__write_point = 0U;
        vlSelfRef.__Vdly__respray_point = 0U;
        vlSelfRef.__Vdly__write_word = 0U;
        vlSelfRef.__Vdly__receiving = 0U;
    } else {
        if (vlSelfRef.__PVT__held) {
            if ((1U & ((~ (IData)(vlSelfRef.__PVT__sync_waiting)) 
                       | (IData)(vlSelfRef.__PVT__take_sync)))) {
                vlSelfRef.__Vdly__held = 0U;
            }
        } else {
            vlSelfRef.__Vdly__held = vlSelfRef.__PVT__pointer_read_valid;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid) 
             & (7U == (IData)(vlSelfRef.__PVT__word_in)))) {
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__write_point)));
        }
        if (((IData)(vlSelfRef.__PVT__up) & (~ (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__up = 0U;
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__ack_point;
        } else if (vlSelfRef.__PVT__take_sync) {
            vlSelfRef.__Vdly__up = 1U;
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__held_data) 
                                               >> 7U));
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & (IData)(vlSelfRef.__PVT__held_data));
        } else if (vlSelfRef.__PVT__message) {
            if (((1U == (3U & ((IData)(vlSelfRef.__PVT__held_data) 
                               >> 0x0000000eU))) | (IData)(vlSelfRef.__PVT__ack_passes_read))) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__held_data) 
                                                   >> 7U));
            } else if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(1U) 
                                                   + (IData)(vlSelfRef.__PVT__read_point)));
            }
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
        } else if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(1U) 
                                               + (IData)(vlSelfRef.__PVT__read_point)));
        }
        if ((((~ (IData)(vlSelfRef.__PVT__up)) & (IData)(vlSelfRef.__PVT__respray_active)) 
             & (7U == (IData)(vlSelfRef.__PVT__respray_word)))) {
            vlSelfRef.__Vdly__respray_point = (0x0000007fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__respray_point)));
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(1U) 
                                              + (IData)(vlSelfRef.__PVT__respray_point)));
        }
        if (vlSelfRef.__PVT__drop) {
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__write_point;
            vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__write_point;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid) {
            vlSelfRef.__Vdly__write_word = (7U & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__word_in)));
            vlSelfRef.__Vdly__receiving = (7U != (IData)(vlSelfRef.__PVT__word_in));
        }
    }
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)) 
                                  & (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                      | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                     | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)));
    vlSelfRef.__Vdly__dropping = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset))) 
                                  && (((~ (IData)(vlSelfRef.__PVT__drop)) 
                                       & (IData)(vlSelfRef.__PVT__sync_waiting)) 
                                      & (IData)(vlSelfRef.__PVT__respray_left)));
    __Vtableidx4 = (((IData)(vlSelfRef.__PVT__respray_word) 
                     << 3U) | (((IData)(vlSelfRef.__PVT__respray_active) 
                                << 2U) | (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)));
    if ((1U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx4])) {
        vlSelfRef.__Vdly__respray_active = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
            [__Vtableidx4];
    }
    if ((2U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx4])) {
        vlSelfRef.__Vdly__respray_word = Vtb_link_queue__ConstPool__TABLE_h3de31b65_0
            [__Vtableidx4];
    }
    vlSelfRef.__Vdly__respray_valid = Vtb_link_queue__ConstPool__TABLE_h1225ba16_0
        [__Vtableidx4];
    vlSelfRef.__Vdly__respray_first = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
        [__Vtableidx4];
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0\n"); );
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
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__9(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__9\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & ((~ (IData)(vlSelfRef.__PVT__up)) | (IData)(vlSelfRef.__PVT__reader_active)))) {
        vlSelfRef.__Vdly__ring_read_data = vlSelfRef.__PVT__ring__DOT__storage
            [((IData)(vlSelfRef.__PVT__up) ? ((0x000001f8U 
                                               & ((IData)(vlSelfRef.__PVT__reader_cell) 
                                                  << 3U)) 
                                              | (IData)(vlSelfRef.__PVT__reader_word))
               : ((0x000001f8U & ((IData)(vlSelfRef.__PVT__respray_point) 
                                  << 3U)) | ((IData)(vlSelfRef.__PVT__respray_active)
                                              ? (IData)(vlSelfRef.__PVT__respray_word)
                                              : 0U)))];
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__meta;
    if (vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__registers__DOT__held = 0U;
        vlSelfRef.__Vdly__registers__DOT__dropped_held = 0U;
    } else if (vlSymsp->TOP.tb_link_queue__DOT__core_snapshot) {
        vlSelfRef.__Vdly__registers__DOT__held = vlSelfRef.__PVT__registers__DOT__count;
        vlSelfRef.__Vdly__registers__DOT__dropped_held 
            = vlSelfRef.__PVT__registers__DOT__dropped;
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__registers__DOT__restart) {
        vlSelfRef.__Vdly__registers__DOT__count = 0U;
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)
              ? 0U : (IData)(vlSelfRef.__PVT__respray_dropped));
    } else {
        vlSelfRef.__Vdly__registers__DOT__count = vlSelfRef.__PVT__registers__DOT__count;
        vlSelfRef.__Vdly__registers__DOT__dropped = 
            (vlSelfRef.__PVT__registers__DOT__dropped 
             + (IData)(vlSelfRef.__PVT__respray_dropped));
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__held_data = vlSelfRef.__PVT__pointer_read_data;
        vlSelfRef.__Vdly__ack_passes_read = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             > (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__read_point) 
                                                   - (IData)(vlSelfRef.__PVT__ack_point))));
    }
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__11(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__38__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__38__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__38__gray;
    __Vfunc_tx_fifo__DOT__from_gray__38__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__38__value;
    __Vfunc_tx_fifo__DOT__from_gray__38__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    __Vfunc_tx_fifo__DOT__from_gray__38__gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__38__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__38__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__38__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__38__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__38__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__38__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__38__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__38__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__38__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__38__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__38__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__38__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__38____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__38__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__38__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read 
        = __Vfunc_tx_fifo__DOT__from_gray__38__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__20(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__39__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__39__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__39__value;
    __Vfunc_tx_fifo__DOT__to_gray__39__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__41__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__41__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__41__value;
    __Vfunc_pointer_fifo__DOT__to_gray__41__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__45__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__45__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__45__value;
    __Vfunc_rx_fifo__DOT__to_gray__45__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__41__value = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__41__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__41__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__41__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__41__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__45__value = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__45__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__45__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__45__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = __Vfunc_rx_fifo__DOT__to_gray__45__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = 0U;
    }
    if (vlSelfRef.__PVT__tx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer 
            = (0x0000001fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
    __Vfunc_tx_fifo__DOT__to_gray__39__value = (0x0000001fU 
                                                & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch)));
    __Vfunc_tx_fifo__DOT__to_gray__39__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__39__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__39__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = __Vfunc_tx_fifo__DOT__to_gray__39__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__frame_busy) 
                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__frame_start)))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 0U;
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__21(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__21\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__43__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__43__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__43__value;
    __Vfunc_pointer_fifo__DOT__to_gray__43__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__47__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__47__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__47__value;
    __Vfunc_rx_fifo__DOT__to_gray__47__value = 0;
    // Body
    vlSelfRef.__Vdly__framer_up_sync__DOT__stable = vlSelfRef.__PVT__framer_up_sync__DOT__meta;
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
            = (7U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch) 
           | ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
              & (~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    __Vfunc_pointer_fifo__DOT__to_gray__43__value = 
        (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
               + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch)));
    __Vfunc_pointer_fifo__DOT__to_gray__43__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__43__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__43__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__43__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable) 
             | ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid = 0U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer 
            = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    __Vfunc_rx_fifo__DOT__to_gray__47__value = (0x000003ffU 
                                                & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch)));
    __Vfunc_rx_fifo__DOT__to_gray__47__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__47__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__47__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = __Vfunc_rx_fifo__DOT__to_gray__47__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_hold) 
                      >> 1U))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 0U;
    }
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_ready) 
                                                   >> 1U));
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__25(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__25\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__37__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__37__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__37__value;
    __Vfunc_tx_fifo__DOT__to_gray__37__value = 0;
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__37__value = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__37__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__37__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__37__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = __Vfunc_tx_fifo__DOT__to_gray__37__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__session;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__28(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                 >> 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                 >> 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                 >> 1U));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__in_progress = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid) 
                                    | (IData)(vlSelfRef.__PVT__receiving));
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_ready));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.pointer_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_ready));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__3(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__48__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__48__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__48__gray;
    __Vfunc_tx_fifo__DOT__from_gray__48__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__48__value;
    __Vfunc_tx_fifo__DOT__from_gray__48__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__54__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__54__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__54__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__54__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__54____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__54____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__54__value;
    __Vfunc_pointer_fifo__DOT__from_gray__54__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__58__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__58__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__58__gray;
    __Vfunc_rx_fifo__DOT__from_gray__58__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__58__value;
    __Vfunc_rx_fifo__DOT__from_gray__58__value = 0;
    // Body
    if (vlSelfRef.__PVT__tx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U] 
            = (IData)(vlSelfRef.__PVT__ring_read_data);
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U] 
            = (IData)((vlSelfRef.__PVT__ring_read_data 
                       >> 0x00000020U));
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U] 
            = (((IData)(vlSelfRef.__PVT__issued_first) 
                << 7U) | (IData)(vlSelfRef.__PVT__issued_cell));
        vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0 
            = (0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x0fU > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x10U > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    }
    if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid))) {
        vlSelfRef.__VdlyVal__ring__DOT__storage__v0 
            = vlSymsp->TOP.tb_link_queue__DOT__cell_data;
        vlSelfRef.__VdlyDim0__ring__DOT__storage__v0 
            = ((0x000001f8U & ((IData)(vlSelfRef.__PVT__write_point) 
                               << 3U)) | (IData)(vlSelfRef.__PVT__word_in));
        vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 1U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__merge_data = vlSelfRef.__PVT__rx_fifo__DOT__storage
            [(0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer))];
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__message_in_ring = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             <= (IData)(vlSelfRef.__PVT__ring_cells));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__54__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__54__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__54__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__54____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__54__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__54____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__54____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__54__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__54__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__54____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__54__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__54__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = __Vfunc_pointer_fifo__DOT__from_gray__54__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__58__gray = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__58__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__58__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__58__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__58____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__58__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__58__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = __Vfunc_rx_fifo__DOT__from_gray__58__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__48__gray = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__48__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__48__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__48__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__48__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__48__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__48__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__48__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__48__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__48__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__48__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__48__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__48__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__48____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__48__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__48__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_tx_fifo__DOT__from_gray__48__Vfuncout;
    vlSelfRef.__Vdly__reg_read_data = ((1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) 
                                               | (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_write)) 
                                              | (~ 
                                                 (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                                   | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)))))
                                        ? 0U : ((IData)(vlSelfRef.__PVT__registers__DOT__hit_status)
                                                 ? 
                                                ((0x00007f00U 
                                                  & (((IData)(7U) 
                                                      + (IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_level)) 
                                                     << 5U)) 
                                                 | (IData)(vlSelfRef.__PVT__ring_cells))
                                                 : 
                                                ((IData)(vlSelfRef.__PVT__registers__DOT__hit_count)
                                                  ? vlSelfRef.__PVT__registers__DOT__held
                                                  : vlSelfRef.__PVT__registers__DOT__dropped_held)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__4(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__52__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__52__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__52__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__52__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__52____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__52____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__52__value;
    __Vfunc_pointer_fifo__DOT__from_gray__52__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__56__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__56__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__56__gray;
    __Vfunc_rx_fifo__DOT__from_gray__56__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__56__value;
    __Vfunc_rx_fifo__DOT__from_gray__56__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__pointer_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.pointer_data;
        vlSelfRef.__VdlyDim0__pointer_fifo__DOT__storage__v0 
            = (3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (3U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (4U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__rx_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_data;
        vlSelfRef.__VdlyDim0__rx_fifo__DOT__storage__v0 
            = (0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x01ffU > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x0200U > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__52__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__52__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__52__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__52____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__52__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__52____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__52____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__52__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__52__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__52____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__52__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__52__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = __Vfunc_pointer_fifo__DOT__from_gray__52__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__56__gray = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__56__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__56__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__56__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__56____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__56__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__56__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_rx_fifo__DOT__from_gray__56__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__5(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__held = 0U;
        vlSelfRef.__Vdly__up = 0U;
        vlSelfRef.__Vdly__ack_point = 0U;
        vlSelfRef.__Vdly__read_point = 0U;
        vlSelfRef.__Vdly__write_point = 0U;
        vlSelfRef.__Vdly__respray_point = 0U;
        vlSelfRef.__Vdly__write_word = 0U;
        vlSelfRef.__Vdly__receiving = 0U;
    } else {
        if (vlSelfRef.__PVT__held) {
            if ((1U & ((~ (IData)(vlSelfRef.__PVT__sync_waiting)) 
                       | (IData)(vlSelfRef.__PVT__take_sync)))) {
                vlSelfRef.__Vdly__held = 0U;
            }
        } else {
            vlSelfRef.__Vdly__held = vlSelfRef.__PVT__pointer_read_valid;
        }
        if ((((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
              >> 2U) & (7U == (IData)(vlSelfRef.__PVT__word_in)))) {
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__write_point)));
        }
        if (((IData)(vlSelfRef.__PVT__up) & (~ (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__up = 0U;
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__ack_point;
        } else if (vlSelfRef.__PVT__take_sync) {
            vlSelfRef.__Vdly__up = 1U;
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__held_data) 
                                               >> 7U));
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & (IData)(vlSelfRef.__PVT__held_data));
        } else if (vlSelfRef.__PVT__message) {
            if (((1U == (3U & ((IData)(vlSelfRef.__PVT__held_data) 
                               >> 0x0000000eU))) | (IData)(vlSelfRef.__PVT__ack_passes_read))) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__held_data) 
                                                   >> 7U));
            } else if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(1U) 
                                                   + (IData)(vlSelfRef.__PVT__read_point)));
            }
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
        } else if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(1U) 
                                               + (IData)(vlSelfRef.__PVT__read_point)));
        }
        if ((((~ (IData)(vlSelfRef.__PVT__up)) & (IData)(vlSelfRef.__PVT__respray_active)) 
             & (7U == (IData)(vlSelfRef.__PVT__respray_word)))) {
            vlSelfRef.__Vdly__respray_point = (0x0000007fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__respray_point)));
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(1U) 
                                              + (IData)(vlSelfRef.__PVT__respray_point)));
        }
        if (vlSelfRef.__PVT__drop) {
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__write_point;
            vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__write_point;
        }
        if ((4U & (IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid))) {
            vlSelfRef.__Vdly__write_word = (7U & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__word_in)));
            vlSelfRef.__Vdly__receiving = (7U != (IData)(vlSelfRef.__PVT__word_in));
        }
    }
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)) 
                                  & (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                      | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                     | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)));
    vlSelfRef.__Vdly__dropping = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset))) 
                                  && ((((~ (IData)(vlSelfRef.__PVT__drop)) 
                                        & (IData)(vlSelfRef.__PVT__sync_waiting)) 
                                       & (IData)(vlSelfRef.__PVT__respray_left)) 
                                      & (~ (0U != (0x03fbU 
                                                   & (IData)(vlSelfRef.__VdfgRegularize_h6e95ff9d_0_1))))));
    vlSelfRef.__Vdly__cell_ready = ((((((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset)) 
                                        & (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                      & (~ ((IData)(vlSelfRef.__PVT__ring_cells) 
                                            >> 6U))) 
                                     & (0U == (0x78U 
                                               & (IData)(vlSelfRef.__PVT__unsent_cells)))) 
                                    & ((~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                           & (0x0000003fU 
                                              == (0x0000003fU 
                                                  & (IData)(vlSelfRef.__PVT__ring_cells))))) 
                                       & (~ ((IData)(vlSelfRef.__PVT__in_progress) 
                                             & (7U 
                                                == 
                                                (7U 
                                                 & (IData)(vlSelfRef.__PVT__unsent_cells)))))));
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__registers__DOT__hit_status = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                   & (0x0450U 
                                                      == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_count = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
                                                  & (0x0451U 
                                                     == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.__PVT__registers__DOT__hit_dropped = 
        ((IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_valid) 
         & (0x0452U == (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_address)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__11(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__50__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__50__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__50__gray;
    __Vfunc_tx_fifo__DOT__from_gray__50__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__50__value;
    __Vfunc_tx_fifo__DOT__from_gray__50__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    __Vfunc_tx_fifo__DOT__from_gray__50__gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__50__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__50__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__50__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__50__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__50__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__50__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__50__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__50__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__50__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__50__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__50__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__50__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__50____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__50__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__50__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read 
        = __Vfunc_tx_fifo__DOT__from_gray__50__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__15(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__15\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*5:0*/ __Vtableidx5;
    __Vtableidx5 = 0;
    // Body
    __Vtableidx5 = (((IData)(vlSelfRef.__PVT__respray_word) 
                     << 3U) | (((IData)(vlSelfRef.__PVT__respray_active) 
                                << 2U) | (((IData)(vlSelfRef.__PVT__respray_start) 
                                           << 1U) | (IData)(vlSymsp->TOP.tb_link_queue__DOT__near_core_reset))));
    if ((1U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx5])) {
        vlSelfRef.__Vdly__respray_active = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
            [__Vtableidx5];
    }
    if ((2U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx5])) {
        vlSelfRef.__Vdly__respray_word = Vtb_link_queue__ConstPool__TABLE_h3de31b65_0
            [__Vtableidx5];
    }
    vlSelfRef.__Vdly__respray_valid = Vtb_link_queue__ConstPool__TABLE_h1225ba16_0
        [__Vtableidx5];
    vlSelfRef.__Vdly__respray_first = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
        [__Vtableidx5];
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__16(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1U & ((~ (IData)(vlSelfRef.__PVT__up)) | (IData)(vlSelfRef.__PVT__reader_active)))) {
        vlSelfRef.__Vdly__ring_read_data = vlSelfRef.__PVT__ring__DOT__storage
            [((IData)(vlSelfRef.__PVT__up) ? ((0x000001f8U 
                                               & ((IData)(vlSelfRef.__PVT__reader_cell) 
                                                  << 3U)) 
                                              | (IData)(vlSelfRef.__PVT__reader_word))
               : ((0x000001f8U & ((IData)(vlSelfRef.__PVT__respray_point) 
                                  << 3U)) | ((IData)(vlSelfRef.__PVT__respray_active)
                                              ? (IData)(vlSelfRef.__PVT__respray_word)
                                              : 0U)))];
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_gray;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__read_gray;
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_read_data = vlSelfRef.__PVT__pointer_fifo__DOT__storage
            [(3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer))];
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__session;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__22(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__51__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__51__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__51__value;
    __Vfunc_tx_fifo__DOT__to_gray__51__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__53__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__53__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__53__value;
    __Vfunc_pointer_fifo__DOT__to_gray__53__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__57__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__57__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__57__value;
    __Vfunc_rx_fifo__DOT__to_gray__57__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__53__value = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__53__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__53__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__53__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__53__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__57__value = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__57__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__57__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__57__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = __Vfunc_rx_fifo__DOT__to_gray__57__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = 0U;
    }
    if (vlSelfRef.__PVT__tx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer 
            = (0x0000001fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
    __Vfunc_tx_fifo__DOT__to_gray__51__value = (0x0000001fU 
                                                & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch)));
    __Vfunc_tx_fifo__DOT__to_gray__51__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__51__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__51__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = __Vfunc_tx_fifo__DOT__to_gray__51__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__frame_busy) 
                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__frame_start)))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 0U;
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__23(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__23\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__55__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__55__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__55__value;
    __Vfunc_pointer_fifo__DOT__to_gray__55__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__59__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__59__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__59__value;
    __Vfunc_rx_fifo__DOT__to_gray__59__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
            = (7U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch) 
           | ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
              & (~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    __Vfunc_pointer_fifo__DOT__to_gray__55__value = 
        (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
               + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch)));
    __Vfunc_pointer_fifo__DOT__to_gray__55__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__55__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__55__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__55__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable) 
             | ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid = 0U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer 
            = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    __Vfunc_rx_fifo__DOT__to_gray__59__value = (0x000003ffU 
                                                & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch)));
    __Vfunc_rx_fifo__DOT__to_gray__59__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__59__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__59__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = __Vfunc_rx_fifo__DOT__to_gray__59__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_hold) 
                      >> 2U))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 0U;
    }
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_merge_ready) 
                                                   >> 2U));
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__27(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__27\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__49__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__49__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__49__value;
    __Vfunc_tx_fifo__DOT__to_gray__49__value = 0;
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__49__value = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__49__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__49__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__49__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = __Vfunc_tx_fifo__DOT__to_gray__49__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__30(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__30\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                 >> 2U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                 >> 2U));
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__near_link_reset) 
                 >> 2U));
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__reader_word = vlSelfRef.__Vdly__reader_word;
    vlSelfRef.__PVT__issued_first = vlSelfRef.__Vdly__issued_first;
    vlSelfRef.__PVT__reader_cell = vlSelfRef.__Vdly__reader_cell;
    vlSelfRef.__PVT__issued_cell = vlSelfRef.__Vdly__issued_cell;
    vlSelfRef.__PVT__respray_word = vlSelfRef.__Vdly__respray_word;
    vlSelfRef.reg_done = vlSelfRef.__Vdly__reg_done;
    vlSelfRef.__PVT__write_word = vlSelfRef.__Vdly__write_word;
    vlSelfRef.respray_valid = vlSelfRef.__Vdly__respray_valid;
    vlSelfRef.respray_first = vlSelfRef.__Vdly__respray_first;
    vlSelfRef.__PVT__ack_point = vlSelfRef.__Vdly__ack_point;
    vlSelfRef.__PVT__receiving = vlSelfRef.__Vdly__receiving;
    vlSelfRef.__PVT__reader_active = vlSelfRef.__Vdly__reader_active;
    vlSelfRef.__PVT__read_point = vlSelfRef.__Vdly__read_point;
    vlSelfRef.__PVT__issued = vlSelfRef.__Vdly__issued;
    vlSelfRef.__PVT__held = vlSelfRef.__Vdly__held;
    vlSelfRef.cell_ready = vlSelfRef.__Vdly__cell_ready;
    vlSelfRef.__PVT__dropping = vlSelfRef.__Vdly__dropping;
    vlSelfRef.__PVT__respray_active = vlSelfRef.__Vdly__respray_active;
    vlSelfRef.__PVT__up = vlSelfRef.__Vdly__up;
    vlSelfRef.__PVT__respray_point = vlSelfRef.__Vdly__respray_point;
    vlSelfRef.__PVT__write_point = vlSelfRef.__Vdly__write_point;
    vlSelfRef.__PVT__in_progress = (1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__cell_valid) 
                                           >> 2U) | (IData)(vlSelfRef.__PVT__receiving)));
    vlSelfRef.__PVT__drop = ((IData)(vlSelfRef.__PVT__dropping) 
                             & ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                      >> 2U))));
    vlSelfRef.__VdfgRegularize_h6e95ff9d_0_1 = ((((IData)(vlSelfRef.__PVT__up) 
                                                  << 2U) 
                                                 | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__up) 
                                                     << 1U) 
                                                    | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__up))) 
                                                & (IData)(vlSymsp->TOP.tb_link_queue__DOT__spray__DOT__link_enable));
    vlSelfRef.__PVT__unsent_cells = (0x0000007fU & 
                                     ((IData)(vlSelfRef.__PVT__write_point) 
                                      - (IData)(vlSelfRef.__PVT__read_point)));
    vlSelfRef.__PVT__ring_cells = (0x0000007fU & ((IData)(vlSelfRef.__PVT__write_point) 
                                                  - (IData)(vlSelfRef.__PVT__ack_point)));
    vlSelfRef.__VdfgRegularize_h21f134a6_0_0 = ((IData)(vlSelfRef.__PVT__respray_point) 
                                                != (IData)(vlSelfRef.__PVT__write_point));
    vlSelfRef.__PVT__respray_dropped = ((IData)(vlSelfRef.__PVT__drop)
                                         ? (IData)(vlSelfRef.__PVT__ring_cells)
                                         : 0U);
    vlSelfRef.__PVT__respray_start = ((~ (IData)(vlSelfRef.__PVT__up)) 
                                      & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__respray_ready) 
                                          >> 2U) & 
                                         ((~ (IData)(vlSelfRef.__PVT__respray_active)) 
                                          & (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0))));
    vlSelfRef.__PVT__respray_left = ((IData)(vlSelfRef.__PVT__respray_active) 
                                     | (IData)(vlSelfRef.__VdfgRegularize_h21f134a6_0_0));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_ready));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.pointer_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_ready));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__3(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__60__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__60__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__60__gray;
    __Vfunc_tx_fifo__DOT__from_gray__60__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__60__value;
    __Vfunc_tx_fifo__DOT__from_gray__60__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__66__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__66__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__66__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__66__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__66____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__66____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__66__value;
    __Vfunc_pointer_fifo__DOT__from_gray__66__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__70__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__70__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__70__gray;
    __Vfunc_rx_fifo__DOT__from_gray__70__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__70__value;
    __Vfunc_rx_fifo__DOT__from_gray__70__value = 0;
    // Body
    if (vlSelfRef.__PVT__tx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[0U] 
            = (IData)(vlSelfRef.__PVT__ring_read_data);
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[1U] 
            = (IData)((vlSelfRef.__PVT__ring_read_data 
                       >> 0x00000020U));
        vlSelfRef.__VdlyVal__tx_fifo__DOT__storage__v0[2U] 
            = (((IData)(vlSelfRef.__PVT__issued_first) 
                << 7U) | (IData)(vlSelfRef.__PVT__issued_cell));
        vlSelfRef.__VdlyDim0__tx_fifo__DOT__storage__v0 
            = (0x0000000fU & (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__tx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x0fU > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_room 
            = (0x10U > (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_used));
    }
    if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid) {
        vlSelfRef.__VdlyVal__ring__DOT__storage__v0 
            = vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data;
        vlSelfRef.__VdlyDim0__ring__DOT__storage__v0 
            = ((0x000001f8U & ((IData)(vlSelfRef.__PVT__write_point) 
                               << 3U)) | (IData)(vlSelfRef.__PVT__word_in));
        vlSelfRef.__VdlySet__ring__DOT__storage__v0 = 1U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__merge_data = vlSelfRef.__PVT__rx_fifo__DOT__storage
            [(0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer))];
    }
    if ((1U & (~ (IData)(vlSelfRef.__PVT__held)))) {
        vlSelfRef.__Vdly__message_in_ring = ((0x0000007fU 
                                              & (((IData)(vlSelfRef.__PVT__pointer_read_data) 
                                                  >> 7U) 
                                                 - (IData)(vlSelfRef.__PVT__ack_point))) 
                                             <= (IData)(vlSelfRef.__PVT__ring_cells));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__66__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__66__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__66__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__66____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__66__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__66____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__66____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__66__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__66__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__66____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__66__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__66__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_at_read 
        = __Vfunc_pointer_fifo__DOT__from_gray__66__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__70__gray = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__70__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__70__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__70__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__70____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__70__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__70__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_at_read 
        = __Vfunc_rx_fifo__DOT__from_gray__70__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__60__gray = vlSelfRef.__PVT__tx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__60__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__60__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__60__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__60__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__60__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__60__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__60__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__60__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__60__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__60__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__60__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__60__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__60____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__60__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__60__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_tx_fifo__DOT__from_gray__60__Vfuncout;
    vlSelfRef.__Vdly__reg_read_data = ((1U & (((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) 
                                               | (IData)(vlSymsp->TOP.tb_link_queue__DOT__core_reg_write)) 
                                              | (~ 
                                                 (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                                   | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                                  | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)))))
                                        ? 0U : ((IData)(vlSelfRef.__PVT__registers__DOT__hit_status)
                                                 ? 
                                                ((0x00007f00U 
                                                  & (((IData)(7U) 
                                                      + (IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_level)) 
                                                     << 5U)) 
                                                 | (IData)(vlSelfRef.__PVT__ring_cells))
                                                 : 
                                                ((IData)(vlSelfRef.__PVT__registers__DOT__hit_count)
                                                  ? vlSelfRef.__PVT__registers__DOT__held
                                                  : vlSelfRef.__PVT__registers__DOT__dropped_held)));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__4(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__64__Vfuncout;
    __Vfunc_pointer_fifo__DOT__from_gray__64__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__64__gray;
    __Vfunc_pointer_fifo__DOT__from_gray__64__gray = 0;
    CData/*0:0*/ __Vfunc_pointer_fifo__DOT__from_gray__64____Vlvbound_hb153d584__0;
    __Vfunc_pointer_fifo__DOT__from_gray__64____Vlvbound_hb153d584__0 = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__from_gray__64__value;
    __Vfunc_pointer_fifo__DOT__from_gray__64__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__68__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__68__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__68__gray;
    __Vfunc_rx_fifo__DOT__from_gray__68__gray = 0;
    CData/*0:0*/ __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0;
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__from_gray__68__value;
    __Vfunc_rx_fifo__DOT__from_gray__68__value = 0;
    // Body
    if (vlSelfRef.__PVT__pointer_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__pointer_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.pointer_data;
        vlSelfRef.__VdlyDim0__pointer_fifo__DOT__storage__v0 
            = (3U & (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__pointer_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (3U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_room 
            = (4U > (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_used));
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__write_take) {
        vlSelfRef.__VdlyVal__rx_fifo__DOT__storage__v0 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_data;
        vlSelfRef.__VdlyDim0__rx_fifo__DOT__storage__v0 
            = (0x000001ffU & (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_pointer));
        vlSelfRef.__VdlySet__rx_fifo__DOT__storage__v0 = 1U;
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x01ffU > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    } else {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_room 
            = (0x0200U > (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_used));
    }
    __Vfunc_pointer_fifo__DOT__from_gray__64__gray 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_pointer_fifo__DOT__from_gray__64__value = 0;
    __Vfunc_pointer_fifo__DOT__from_gray__64__value 
        = ((3U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__value)) 
           | (4U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__64____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__value) 
                  >> 2U) ^ ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__gray) 
                            >> 1U)));
    __Vfunc_pointer_fifo__DOT__from_gray__64__value 
        = ((5U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__value)) 
           | ((IData)(__Vfunc_pointer_fifo__DOT__from_gray__64____Vlvbound_hb153d584__0) 
              << 1U));
    __Vfunc_pointer_fifo__DOT__from_gray__64____Vlvbound_hb153d584__0 
        = (1U & (((IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__value) 
                  >> 1U) ^ (IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__gray)));
    __Vfunc_pointer_fifo__DOT__from_gray__64__value 
        = ((6U & (IData)(__Vfunc_pointer_fifo__DOT__from_gray__64__value)) 
           | (IData)(__Vfunc_pointer_fifo__DOT__from_gray__64____Vlvbound_hb153d584__0));
    __Vfunc_pointer_fifo__DOT__from_gray__64__Vfuncout 
        = __Vfunc_pointer_fifo__DOT__from_gray__64__value;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_at_write 
        = __Vfunc_pointer_fifo__DOT__from_gray__64__Vfuncout;
    __Vfunc_rx_fifo__DOT__from_gray__68__gray = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__stable;
    __Vfunc_rx_fifo__DOT__from_gray__68__value = 0;
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x01ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | (0x00000200U 
                                                     & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 9U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 8U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x02ffU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 8U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 8U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 7U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x037fU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 7U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 7U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 6U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x03bfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 6U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 6U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 5U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x03dfU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 5U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 5U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 4U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x03efU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 4U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 4U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 3U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x03f7U 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 3U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 3U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 2U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x03fbU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 2U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 2U) ^ ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray) 
                            >> 1U)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x03fdU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | ((IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0) 
                                                     << 1U));
    __Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0 
        = (1U & (((IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value) 
                  >> 1U) ^ (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__gray)));
    __Vfunc_rx_fifo__DOT__from_gray__68__value = ((0x03feU 
                                                   & (IData)(__Vfunc_rx_fifo__DOT__from_gray__68__value)) 
                                                  | (IData)(__Vfunc_rx_fifo__DOT__from_gray__68____Vlvbound_h18905e20__0));
    __Vfunc_rx_fifo__DOT__from_gray__68__Vfuncout = __Vfunc_rx_fifo__DOT__from_gray__68__value;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_at_write 
        = __Vfunc_rx_fifo__DOT__from_gray__68__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__5(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*5:0*/ __Vtableidx6;
    __Vtableidx6 = 0;
    // Body
    if (vlSymsp->TOP.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__held = 0U;
        vlSelfRef.__Vdly__up = 0U;
        vlSelfRef.__Vdly__ack_point = 0U;
        vlSelfRef.__Vdly__read_point = 0U;
        vlSelfRef.__Vdly__write_point = 0U;
        vlSelfRef.__Vdly__respray_point = 0U;
        vlSelfRef.__Vdly__write_word = 0U;
        vlSelfRef.__Vdly__receiving = 0U;
    } else {
        if (vlSelfRef.__PVT__held) {
            if ((1U & ((~ (IData)(vlSelfRef.__PVT__sync_waiting)) 
                       | (IData)(vlSelfRef.__PVT__take_sync)))) {
                vlSelfRef.__Vdly__held = 0U;
            }
        } else {
            vlSelfRef.__Vdly__held = vlSelfRef.__PVT__pointer_read_valid;
        }
        if (((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid) 
             & (7U == (IData)(vlSelfRef.__PVT__word_in)))) {
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & ((IData)(1U) 
                                                + (IData)(vlSelfRef.__PVT__write_point)));
        }
        if (((IData)(vlSelfRef.__PVT__up) & (~ (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__up = 0U;
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__ack_point;
        } else if (vlSelfRef.__PVT__take_sync) {
            vlSelfRef.__Vdly__up = 1U;
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(vlSelfRef.__PVT__held_data) 
                                               >> 7U));
            vlSelfRef.__Vdly__write_point = (0x0000007fU 
                                             & (IData)(vlSelfRef.__PVT__held_data));
        } else if (vlSelfRef.__PVT__message) {
            if (((1U == (3U & ((IData)(vlSelfRef.__PVT__held_data) 
                               >> 0x0000000eU))) | (IData)(vlSelfRef.__PVT__ack_passes_read))) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(vlSelfRef.__PVT__held_data) 
                                                   >> 7U));
            } else if (vlSelfRef.__PVT__reader_start) {
                vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                                & ((IData)(1U) 
                                                   + (IData)(vlSelfRef.__PVT__read_point)));
            }
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(vlSelfRef.__PVT__held_data) 
                                              >> 7U));
        } else if (vlSelfRef.__PVT__reader_start) {
            vlSelfRef.__Vdly__read_point = (0x0000007fU 
                                            & ((IData)(1U) 
                                               + (IData)(vlSelfRef.__PVT__read_point)));
        }
        if ((((~ (IData)(vlSelfRef.__PVT__up)) & (IData)(vlSelfRef.__PVT__respray_active)) 
             & (7U == (IData)(vlSelfRef.__PVT__respray_word)))) {
            vlSelfRef.__Vdly__respray_point = (0x0000007fU 
                                               & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__respray_point)));
            vlSelfRef.__Vdly__ack_point = (0x0000007fU 
                                           & ((IData)(1U) 
                                              + (IData)(vlSelfRef.__PVT__respray_point)));
        }
        if (vlSelfRef.__PVT__drop) {
            vlSelfRef.__Vdly__respray_point = vlSelfRef.__PVT__write_point;
            vlSelfRef.__Vdly__ack_point = vlSelfRef.__PVT__write_point;
        }
        if (vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid) {
            vlSelfRef.__Vdly__write_word = (7U & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.__PVT__word_in)));
            vlSelfRef.__Vdly__receiving = (7U != (IData)(vlSelfRef.__PVT__word_in));
        }
    }
    vlSelfRef.__Vdly__reg_done = ((~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)) 
                                  & (((IData)(vlSelfRef.__PVT__registers__DOT__hit_status) 
                                      | (IData)(vlSelfRef.__PVT__registers__DOT__hit_count)) 
                                     | (IData)(vlSelfRef.__PVT__registers__DOT__hit_dropped)));
    vlSelfRef.__Vdly__dropping = ((1U & (~ (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset))) 
                                  && (((~ (IData)(vlSelfRef.__PVT__drop)) 
                                       & (IData)(vlSelfRef.__PVT__sync_waiting)) 
                                      & (IData)(vlSelfRef.__PVT__respray_left)));
    __Vtableidx6 = (((IData)(vlSelfRef.__PVT__respray_word) 
                     << 3U) | (((IData)(vlSelfRef.__PVT__respray_active) 
                                << 2U) | (IData)(vlSymsp->TOP.tb_link_queue__DOT__far_core_reset)));
    if ((1U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx6])) {
        vlSelfRef.__Vdly__respray_active = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
            [__Vtableidx6];
    }
    if ((2U & Vtb_link_queue__ConstPool__TABLE_h5225827b_0
         [__Vtableidx6])) {
        vlSelfRef.__Vdly__respray_word = Vtb_link_queue__ConstPool__TABLE_h3de31b65_0
            [__Vtableidx6];
    }
    vlSelfRef.__Vdly__respray_valid = Vtb_link_queue__ConstPool__TABLE_h1225ba16_0
        [__Vtableidx6];
    vlSelfRef.__Vdly__respray_first = Vtb_link_queue__ConstPool__TABLE_h611732e7_0
        [__Vtableidx6];
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0\n"); );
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
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__11(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__62__Vfuncout;
    __Vfunc_tx_fifo__DOT__from_gray__62__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__62__gray;
    __Vfunc_tx_fifo__DOT__from_gray__62__gray = 0;
    CData/*0:0*/ __Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0;
    __Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0 = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__from_gray__62__value;
    __Vfunc_tx_fifo__DOT__from_gray__62__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_pointer_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_pointer_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_pointer_sync__DOT__meta;
    __Vfunc_tx_fifo__DOT__from_gray__62__gray = vlSelfRef.__PVT__tx_fifo__DOT__commit_pointer_sync__DOT__stable;
    __Vfunc_tx_fifo__DOT__from_gray__62__value = 0;
    __Vfunc_tx_fifo__DOT__from_gray__62__value = ((0x0fU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value)) 
                                                  | (0x00000010U 
                                                     & (IData)(__Vfunc_tx_fifo__DOT__from_gray__62__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value) 
                  >> 4U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__62__gray) 
                            >> 3U)));
    __Vfunc_tx_fifo__DOT__from_gray__62__value = ((0x17U 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0) 
                                                     << 3U));
    __Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value) 
                  >> 3U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__62__gray) 
                            >> 2U)));
    __Vfunc_tx_fifo__DOT__from_gray__62__value = ((0x1bU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0) 
                                                     << 2U));
    __Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value) 
                  >> 2U) ^ ((IData)(__Vfunc_tx_fifo__DOT__from_gray__62__gray) 
                            >> 1U)));
    __Vfunc_tx_fifo__DOT__from_gray__62__value = ((0x1dU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value)) 
                                                  | ((IData)(__Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0) 
                                                     << 1U));
    __Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0 
        = (1U & (((IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value) 
                  >> 1U) ^ (IData)(__Vfunc_tx_fifo__DOT__from_gray__62__gray)));
    __Vfunc_tx_fifo__DOT__from_gray__62__value = ((0x1eU 
                                                   & (IData)(__Vfunc_tx_fifo__DOT__from_gray__62__value)) 
                                                  | (IData)(__Vfunc_tx_fifo__DOT__from_gray__62____Vlvbound_hafaf1bf6__0));
    __Vfunc_tx_fifo__DOT__from_gray__62__Vfuncout = __Vfunc_tx_fifo__DOT__from_gray__62__value;
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_at_read 
        = __Vfunc_tx_fifo__DOT__from_gray__62__Vfuncout;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__20(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__63__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__63__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__63__value;
    __Vfunc_tx_fifo__DOT__to_gray__63__value = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__65__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__65__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__65__value;
    __Vfunc_pointer_fifo__DOT__to_gray__65__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__69__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__69__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__69__value;
    __Vfunc_rx_fifo__DOT__to_gray__69__value = 0;
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__65__value = vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next;
    __Vfunc_pointer_fifo__DOT__to_gray__65__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__65__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__65__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__65__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = vlSelfRef.__PVT__rx_fifo__DOT__write_pointer_next;
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer 
        = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__69__value = vlSelfRef.__PVT__rx_fifo__DOT__commit_pointer_next;
    __Vfunc_rx_fifo__DOT__to_gray__69__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__69__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__69__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = __Vfunc_rx_fifo__DOT__to_gray__69__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__commit_gray = 0U;
    }
    if (vlSelfRef.__PVT__tx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer 
            = (0x0000001fU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
    __Vfunc_tx_fifo__DOT__to_gray__63__value = (0x0000001fU 
                                                & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch)));
    __Vfunc_tx_fifo__DOT__to_gray__63__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__63__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__63__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = __Vfunc_tx_fifo__DOT__to_gray__63__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__frame_busy) 
                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__frame_start)))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__output_valid = 0U;
    }
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_pointer_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__commit_gray;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__21(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__21\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__67__Vfuncout;
    __Vfunc_pointer_fifo__DOT__to_gray__67__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_pointer_fifo__DOT__to_gray__67__value;
    __Vfunc_pointer_fifo__DOT__to_gray__67__value = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__71__Vfuncout;
    __Vfunc_rx_fifo__DOT__to_gray__71__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_rx_fifo__DOT__to_gray__71__value;
    __Vfunc_rx_fifo__DOT__to_gray__71__value = 0;
    // Body
    vlSelfRef.__Vdly__framer_up_sync__DOT__stable = vlSelfRef.__PVT__framer_up_sync__DOT__meta;
    if (vlSelfRef.__PVT__pointer_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer 
            = (7U & ((IData)(1U) + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid 
        = ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch) 
           | ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid) 
              & (~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    __Vfunc_pointer_fifo__DOT__to_gray__67__value = 
        (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
               + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch)));
    __Vfunc_pointer_fifo__DOT__to_gray__67__Vfuncout 
        = ((IData)(__Vfunc_pointer_fifo__DOT__to_gray__67__value) 
           ^ VL_SHIFTR_III(3,3,32, (IData)(__Vfunc_pointer_fifo__DOT__to_gray__67__value), 1U));
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray 
        = __Vfunc_pointer_fifo__DOT__to_gray__67__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable) 
             | ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__pointer_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__pointer_fifo__DOT__output_valid = 0U;
    }
    if (vlSelfRef.__PVT__rx_fifo__DOT__fetch) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer 
            = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer)));
    }
    vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 
        ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch) 
         | ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid) 
            & (~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
    __Vfunc_rx_fifo__DOT__to_gray__71__value = (0x000003ffU 
                                                & ((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                                   + (IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch)));
    __Vfunc_rx_fifo__DOT__to_gray__71__Vfuncout = ((IData)(__Vfunc_rx_fifo__DOT__to_gray__71__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(10,10,32, (IData)(__Vfunc_rx_fifo__DOT__to_gray__71__value), 1U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = __Vfunc_rx_fifo__DOT__to_gray__71__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable) 
             | (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                 | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))) 
                & (~ ((IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_hold) 
                      >> 2U))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__read_state = 0U;
    }
    if (((((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
           & ((1U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)) 
              | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__stable)))) 
          | (3U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)))) {
        vlSelfRef.__Vdly__rx_fifo__DOT__fetch_pointer = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__read_gray = 0U;
        vlSelfRef.__Vdly__rx_fifo__DOT__output_valid = 0U;
    }
}

void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__read_take = ((IData)(vlSymsp->TOP.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid) 
                                                & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__merge_ready) 
                                                   >> 2U));
    vlSelfRef.__PVT__rx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__rx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__rx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__rx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__rx_fifo__DOT__read_take))));
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__25(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__25\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__61__Vfuncout;
    __Vfunc_tx_fifo__DOT__to_gray__61__Vfuncout = 0;
    CData/*4:0*/ __Vfunc_tx_fifo__DOT__to_gray__61__value;
    __Vfunc_tx_fifo__DOT__to_gray__61__value = 0;
    // Body
    vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__61__value = vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next;
    __Vfunc_tx_fifo__DOT__to_gray__61__Vfuncout = ((IData)(__Vfunc_tx_fifo__DOT__to_gray__61__value) 
                                                   ^ 
                                                   VL_SHIFTR_III(5,5,32, (IData)(__Vfunc_tx_fifo__DOT__to_gray__61__value), 1U));
    vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = __Vfunc_tx_fifo__DOT__to_gray__61__Vfuncout;
    if ((0U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable) 
              | (1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 1U;
        }
    } else if ((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((1U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
             | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 3U;
        }
    } else if ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) {
        if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
             & ((3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)) 
                | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable))))) {
            vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 2U;
        }
    } else if (((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_reset_sync__DOT__stable)) 
                & (3U != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state_sync__DOT__stable)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_state = 0U;
    }
    if ((((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_leaving_flush) 
          | (3U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state))) 
         | (2U == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_state)))) {
        vlSelfRef.__Vdly__tx_fifo__DOT__write_pointer = 0U;
        vlSelfRef.__Vdly__tx_fifo__DOT__commit_gray = 0U;
    }
    vlSelfRef.__Vdly__framer_up_sync__DOT__meta = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__session;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_reset_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_state_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__write_state_sync__DOT__meta;
    vlSelfRef.__Vdly__rx_fifo__DOT__read_reset_sync__DOT__stable 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_reset_sync__DOT__meta;
}

void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__28(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__28\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__pointer_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__pointer_fifo__DOT__read_state;
    vlSelfRef.__Vdly__pointer_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                 >> 2U));
    vlSelfRef.__Vdly__rx_fifo__DOT__read_state_sync__DOT__meta 
        = vlSelfRef.__PVT__rx_fifo__DOT__read_state;
    vlSelfRef.__Vdly__rx_fifo__DOT__write_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                 >> 2U));
    vlSelfRef.__Vdly__tx_fifo__DOT__write_state_sync__DOT__meta 
        = vlSelfRef.__PVT__tx_fifo__DOT__write_state;
    vlSelfRef.__Vdly__tx_fifo__DOT__read_reset_sync__DOT__meta 
        = (1U & ((IData)(vlSymsp->TOP.tb_link_queue__DOT__far_link_reset) 
                 >> 2U));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__word_in = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first)
                                 ? 0U : (IData)(vlSelfRef.__PVT__write_word));
    vlSelfRef.__PVT__in_progress = ((IData)(vlSymsp->TOP.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid) 
                                    | (IData)(vlSelfRef.__PVT__receiving));
    vlSelfRef.__PVT__pointer_fifo__DOT__read_take = 
        ((~ (IData)(vlSelfRef.__PVT__held)) & (IData)(vlSelfRef.__PVT__pointer_read_valid));
    vlSelfRef.__PVT__message = ((IData)(vlSelfRef.__PVT__held) 
                                & ((IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable) 
                                   & ((IData)(vlSelfRef.__PVT__up) 
                                      & ((2U != (3U 
                                                 & ((IData)(vlSelfRef.__PVT__held_data) 
                                                    >> 0x0000000eU))) 
                                         & (IData)(vlSelfRef.__PVT__message_in_ring)))));
    vlSelfRef.__PVT__sync_waiting = ((((~ (IData)(vlSelfRef.__PVT__up)) 
                                       & (IData)(vlSelfRef.__PVT__held)) 
                                      & (IData)(vlSelfRef.__PVT__framer_up_sync__DOT__stable)) 
                                     & (0x8000U == 
                                        (0xc000U & (IData)(vlSelfRef.__PVT__held_data))));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__fetch_pointer) 
                                                  != (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__commit_at_read)) 
                                                 & ((0U 
                                                     == (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_state)) 
                                                    & ((~ (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__output_valid)) 
                                                       | (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__read_take))));
    vlSelfRef.__PVT__take_sync = ((~ ((IData)(vlSelfRef.__PVT__respray_left) 
                                      | (IData)(vlSelfRef.__PVT__in_progress))) 
                                  & (IData)(vlSelfRef.__PVT__sync_waiting));
    vlSelfRef.__PVT__tx_fifo__DOT__write_pointer_next 
        = (0x0000001fU & ((IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_pointer) 
                          + (IData)(vlSelfRef.__PVT__tx_fifo__DOT__write_take)));
}

void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__PVT__rx_fifo__DOT__write_take = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_valid) 
                                                 & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_ready));
    vlSelfRef.__PVT__pointer_fifo__DOT__write_take 
        = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.pointer_valid) 
           & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.pointer_ready));
    vlSelfRef.__PVT__tx_fifo__DOT__read_take = ((IData)(vlSelfRef.tx_valid) 
                                                & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_ready));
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
    vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer_next 
        = (7U & ((IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_pointer) 
                 + (IData)(vlSelfRef.__PVT__pointer_fifo__DOT__write_take)));
    vlSelfRef.__PVT__tx_fifo__DOT__fetch = (((IData)(vlSelfRef.__PVT__tx_fifo__DOT__fetch_pointer) 
                                             != (IData)(vlSelfRef.__PVT__tx_fifo__DOT__commit_at_read)) 
                                            & ((0U 
                                                == (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_state)) 
                                               & ((~ (IData)(vlSelfRef.__PVT__tx_fifo__DOT__output_valid)) 
                                                  | (IData)(vlSelfRef.__PVT__tx_fifo__DOT__read_take))));
}
