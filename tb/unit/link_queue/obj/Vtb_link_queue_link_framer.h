// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design internal header
// See Vtb_link_queue.h for the primary calling header

#ifndef VERILATED_VTB_LINK_QUEUE_LINK_FRAMER_H_
#define VERILATED_VTB_LINK_QUEUE_LINK_FRAMER_H_  // guard

#include "verilated.h"
#include "verilated_timing.h"


class Vtb_link_queue__Syms;

class alignas(VL_CACHE_LINE_BYTES) Vtb_link_queue_link_framer final {
  public:

    // DESIGN SPECIFIC STATE
    // Anonymous structures to workaround compiler member-count bugs
    struct {
        CData/*0:0*/ link_clk;
        CData/*0:0*/ link_reset;
        CData/*3:0*/ link_number;
        CData/*1:0*/ tx_pair_k;
        CData/*0:0*/ tx_pair_take;
        CData/*0:0*/ rx_pair_valid;
        CData/*1:0*/ rx_pair_k;
        CData/*0:0*/ rx_pair_error;
        CData/*0:0*/ link_up;
        CData/*0:0*/ tx_valid;
        CData/*4:0*/ tx_level;
        CData/*0:0*/ tx_flushing;
        CData/*0:0*/ tx_ready;
        CData/*0:0*/ tx_hold;
        CData/*0:0*/ pointer_valid;
        CData/*0:0*/ pointer_ready;
        CData/*0:0*/ framer_up;
        CData/*0:0*/ rx_write_valid;
        CData/*0:0*/ rx_write_commit;
        CData/*0:0*/ rx_write_abort;
        CData/*0:0*/ rx_write_ready;
        CData/*0:0*/ rx_write_flushing;
        CData/*0:0*/ xoff_sent;
        CData/*0:0*/ xoff_received;
        CData/*0:0*/ ack_ignored;
        CData/*0:0*/ time_send_valid;
        CData/*0:0*/ time_receive_valid;
        CData/*0:0*/ snapshot;
        CData/*0:0*/ snapshot_clear;
        CData/*0:0*/ reg_valid;
        CData/*0:0*/ reg_write;
        CData/*0:0*/ reg_done;
        CData/*1:0*/ __PVT__reg_status;
        CData/*0:0*/ __PVT__session;
        CData/*0:0*/ __PVT__session_start;
        CData/*6:0*/ __PVT__down_count;
        CData/*3:0*/ __PVT__settle_count;
        CData/*0:0*/ __PVT__settled;
        CData/*0:0*/ __PVT__header_valid;
        CData/*0:0*/ __PVT__header_xoff;
        CData/*6:0*/ __PVT__header_ack;
        CData/*0:0*/ __PVT__frame_accepted;
        CData/*0:0*/ __PVT__crc_error;
        CData/*0:0*/ __PVT__sequence_drop;
        CData/*0:0*/ __PVT__full_drop;
        CData/*6:0*/ __PVT__expected;
        CData/*3:0*/ __PVT__pending_words;
        CData/*6:0*/ __PVT__session_cells;
        CData/*3:0*/ __PVT__pending_then;
        CData/*6:0*/ __PVT__expected_then;
        CData/*6:0*/ __PVT__expected_later;
        CData/*6:0*/ __PVT__expected_last;
        CData/*6:0*/ __PVT__session_then;
        CData/*6:0*/ __PVT__session_later;
        CData/*6:0*/ __PVT__fifo_cells;
        CData/*6:0*/ __PVT__unread_cells;
        CData/*6:0*/ __PVT__ack_out;
        CData/*0:0*/ __PVT__xoff_out;
        CData/*2:0*/ __PVT__ack_wait;
        CData/*0:0*/ __PVT__xoff_below;
        CData/*6:0*/ __PVT__next_sequence;
        CData/*6:0*/ __PVT__top;
        CData/*6:0*/ __PVT__acked;
        CData/*0:0*/ __PVT__xoff_in;
    };
    struct {
        CData/*0:0*/ __PVT__replay;
        CData/*0:0*/ __PVT__frame_start;
        CData/*0:0*/ __PVT__frame_busy;
        CData/*0:0*/ __PVT__head_wanted;
        CData/*0:0*/ __PVT__ack_seen;
        CData/*0:0*/ __PVT__ack_seen_xoff;
        CData/*6:0*/ __PVT__ack_seen_value;
        CData/*6:0*/ __PVT__ack_offset;
        CData/*0:0*/ __PVT__ack_in_window;
        CData/*0:0*/ __PVT__ack_new;
        CData/*0:0*/ __PVT__ack_passes_next;
        CData/*0:0*/ __PVT__ack_valid;
        CData/*0:0*/ __PVT__ack_moves;
        CData/*0:0*/ __PVT__ack_passes;
        CData/*0:0*/ __PVT__replayed;
        CData/*0:0*/ __PVT__cell_ready;
        CData/*0:0*/ __PVT__sync_pending;
        CData/*0:0*/ __PVT__rewind_pending;
        CData/*6:0*/ __PVT__reported_ack;
        CData/*0:0*/ __PVT__flushed;
        CData/*0:0*/ __VdfgRegularize_h270002ed_0_0;
        CData/*0:0*/ __PVT__receive__DOT__pair_valid;
        CData/*1:0*/ __PVT__receive__DOT__pair_k;
        CData/*0:0*/ __PVT__receive__DOT__pair_error;
        CData/*0:0*/ __PVT__receive__DOT__is_scf;
        CData/*0:0*/ __PVT__receive__DOT__is_data;
        CData/*1:0*/ __PVT__receive__DOT__state;
        CData/*5:0*/ __PVT__receive__DOT__index;
        CData/*0:0*/ __PVT__receive__DOT__crc_second;
        CData/*0:0*/ __PVT__receive__DOT__accepting;
        CData/*0:0*/ __PVT__receive__DOT__sequence_ok;
        CData/*6:0*/ __PVT__receive__DOT__frame_ack;
        CData/*0:0*/ __PVT__receive__DOT__frame_xoff;
        CData/*0:0*/ __PVT__receive__DOT__frame_cut;
        CData/*0:0*/ receive__DOT____VdfgRegularize_h6631b8f3_0_1;
        CData/*2:0*/ __PVT__transmit__DOT__phase;
        CData/*0:0*/ __PVT__transmit__DOT__advance;
        CData/*1:0*/ __PVT__transmit__DOT__pair_in_word;
        CData/*2:0*/ __PVT__transmit__DOT__word_number;
        CData/*3:0*/ __PVT__transmit__DOT__frames_since_idle;
        CData/*6:0*/ __PVT__transmit__DOT__frame_sequence;
        CData/*0:0*/ __PVT__transmit__DOT__broken;
        CData/*0:0*/ __PVT__transmit__DOT__crc_pending;
        CData/*0:0*/ __PVT__transmit__DOT__time_done;
        CData/*0:0*/ __PVT__transmit__DOT__time_request;
        CData/*0:0*/ __PVT__transmit__DOT__time_start;
        CData/*0:0*/ __PVT__transmit__DOT__word_ok;
        CData/*0:0*/ __PVT__transmit__DOT__decide;
        CData/*0:0*/ transmit__DOT____VdfgRegularize_h5930731e_0_4;
        CData/*2:0*/ registers__DOT____Vlvbound_hc5308843__1;
        CData/*2:0*/ registers__DOT____Vlvbound_hc5308843__0;
        CData/*0:0*/ __PVT__registers__DOT__bank_write;
        CData/*3:0*/ __PVT__registers__DOT__bank_write_address;
        CData/*2:0*/ __PVT__registers__DOT__amount;
        CData/*0:0*/ __PVT__registers__DOT__hit;
        CData/*0:0*/ __PVT__registers__DOT__reading;
        CData/*1:0*/ __PVT__registers__DOT__mode;
        CData/*3:0*/ __PVT__registers__DOT__step;
        CData/*0:0*/ __PVT__registers__DOT__clear_waiting;
        CData/*0:0*/ __PVT__registers__DOT__settle;
        CData/*0:0*/ __PVT__registers__DOT__visit;
        CData/*0:0*/ __PVT__registers__DOT__visit_last;
        CData/*0:0*/ __PVT__registers__DOT__consume;
        CData/*5:0*/ __PVT__registers__DOT__events;
    };
    struct {
        CData/*0:0*/ __Vdly__session;
        CData/*6:0*/ __Vdly__down_count;
        CData/*3:0*/ __Vdly__settle_count;
        CData/*3:0*/ __Vdly__pending_words;
        CData/*6:0*/ __Vdly__expected;
        CData/*6:0*/ __Vdly__session_cells;
        CData/*6:0*/ __Vdly__ack_out;
        CData/*0:0*/ __Vdly__xoff_out;
        CData/*2:0*/ __Vdly__ack_wait;
        CData/*0:0*/ __Vdly__ack_seen;
        CData/*0:0*/ __Vdly__replayed;
        CData/*6:0*/ __Vdly__next_sequence;
        CData/*6:0*/ __Vdly__top;
        CData/*6:0*/ __Vdly__acked;
        CData/*0:0*/ __Vdly__xoff_in;
        CData/*0:0*/ __Vdly__cell_ready;
        CData/*0:0*/ __Vdly__sync_pending;
        CData/*0:0*/ __Vdly__rewind_pending;
        CData/*6:0*/ __Vdly__reported_ack;
        CData/*0:0*/ __Vdly__flushed;
        CData/*0:0*/ __Vdly__receive__DOT__pair_valid;
        CData/*1:0*/ __Vdly__receive__DOT__state;
        CData/*5:0*/ __Vdly__receive__DOT__index;
        CData/*0:0*/ __Vdly__receive__DOT__crc_second;
        CData/*0:0*/ __Vdly__receive__DOT__accepting;
        CData/*0:0*/ __Vdly__receive__DOT__sequence_ok;
        CData/*6:0*/ __Vdly__receive__DOT__frame_ack;
        CData/*0:0*/ __Vdly__receive__DOT__frame_xoff;
        CData/*0:0*/ __Vdly__rx_write_valid;
        CData/*0:0*/ __Vdly__rx_write_commit;
        CData/*0:0*/ __Vdly__rx_write_abort;
        CData/*0:0*/ __Vdly__header_valid;
        CData/*0:0*/ __Vdly__header_xoff;
        CData/*6:0*/ __Vdly__header_ack;
        CData/*0:0*/ __Vdly__frame_accepted;
        CData/*0:0*/ __Vdly__crc_error;
        CData/*0:0*/ __Vdly__sequence_drop;
        CData/*0:0*/ __Vdly__full_drop;
        CData/*0:0*/ __Vdly__time_receive_valid;
        CData/*0:0*/ __Vdly__transmit__DOT__time_done;
        CData/*0:0*/ __Vdly__transmit__DOT__advance;
        CData/*2:0*/ __Vdly__transmit__DOT__phase;
        CData/*1:0*/ __Vdly__transmit__DOT__pair_in_word;
        CData/*2:0*/ __Vdly__transmit__DOT__word_number;
        CData/*3:0*/ __Vdly__transmit__DOT__frames_since_idle;
        CData/*6:0*/ __Vdly__transmit__DOT__frame_sequence;
        CData/*0:0*/ __Vdly__transmit__DOT__broken;
        CData/*0:0*/ __Vdly__transmit__DOT__crc_pending;
        CData/*1:0*/ __Vdly__tx_pair_k;
        CData/*1:0*/ __Vdly__registers__DOT__mode;
        CData/*3:0*/ __Vdly__registers__DOT__step;
        CData/*0:0*/ __Vdly__registers__DOT__clear_waiting;
        CData/*0:0*/ __Vdly__registers__DOT__settle;
        CData/*0:0*/ __Vdly__registers__DOT__bank_write;
        CData/*0:0*/ __Vdly__reg_done;
        CData/*3:0*/ __Vdly__pending_then;
        CData/*6:0*/ __Vdly__expected_then;
        CData/*6:0*/ __Vdly__expected_last;
        CData/*6:0*/ __Vdly__session_then;
        CData/*6:0*/ __Vdly__fifo_cells;
        CData/*6:0*/ __Vdly__expected_later;
        CData/*6:0*/ __Vdly__session_later;
        CData/*6:0*/ __Vdly__unread_cells;
        CData/*0:0*/ __Vdly__ack_seen_xoff;
    };
    struct {
        CData/*6:0*/ __Vdly__ack_seen_value;
        CData/*0:0*/ __Vdly__ack_passes_next;
        CData/*0:0*/ __Vdly__ack_in_window;
        CData/*0:0*/ __Vdly__ack_new;
        CData/*1:0*/ __Vdly__receive__DOT__pair_k;
        CData/*0:0*/ __Vdly__receive__DOT__pair_error;
        CData/*3:0*/ __Vdly__registers__DOT__bank_write_address;
        CData/*2:0*/ __Vdly__registers__DOT__amount;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v0;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v6;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v6;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v7;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v7;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v8;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v8;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v9;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v9;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v10;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v10;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v11;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v11;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v12;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v12;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v13;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v13;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v14;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v14;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v15;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v15;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v16;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v16;
        CData/*2:0*/ __VdlyVal__registers__DOT__pending__v17;
        CData/*0:0*/ __VdlySet__registers__DOT__pending__v17;
        CData/*3:0*/ __VdlyDim0__registers__DOT__bank__v0;
        CData/*0:0*/ __VdlySet__registers__DOT__bank__v0;
        SData/*15:0*/ tx_pair_data;
        SData/*15:0*/ rx_pair_data;
        SData/*15:0*/ pointer_data;
        SData/*9:0*/ rx_write_free;
        SData/*15:0*/ reg_address;
        SData/*9:0*/ __PVT__write_free;
        SData/*8:0*/ __PVT__replay_timer;
        SData/*15:0*/ __PVT__receive__DOT__pair_data;
        SData/*15:0*/ __PVT__receive__DOT__crc;
        SData/*15:0*/ __PVT__receive__DOT__crc_next;
        SData/*15:0*/ __PVT__transmit__DOT__crc;
        SData/*15:0*/ __PVT__transmit__DOT__crc_next;
        SData/*8:0*/ __Vdly__replay_timer;
        SData/*15:0*/ __Vdly__receive__DOT__crc;
        SData/*15:0*/ __Vdly__transmit__DOT__crc;
        SData/*15:0*/ __Vdly__tx_pair_data;
        SData/*9:0*/ __Vdly__write_free;
        SData/*15:0*/ __Vdly__receive__DOT__pair_data;
        VlWide<3>/*71:0*/ tx_data;
        VlWide<4>/*127:0*/ time_send_body;
        VlWide<4>/*127:0*/ time_receive_body;
        IData/*31:0*/ reg_write_data;
        IData/*31:0*/ reg_read_data;
        VlWide<5>/*143:0*/ __PVT__receive__DOT__pairs;
        VlWide<4>/*127:0*/ __PVT__transmit__DOT__body;
        IData/*31:0*/ __PVT__registers__DOT__bank_read_data;
        IData/*31:0*/ __PVT__registers__DOT__value;
        VlWide<5>/*143:0*/ __Vdly__receive__DOT__pairs;
        VlWide<4>/*127:0*/ __Vdly__transmit__DOT__body;
    };
    struct {
        IData/*31:0*/ __Vdly__registers__DOT__value;
        IData/*31:0*/ __Vdly__reg_read_data;
        IData/*31:0*/ __VdlyVal__registers__DOT__bank__v0;
        QData/*63:0*/ rx_write_data;
        QData/*63:0*/ transmit__DOT____VdfgRegularize_h5930731e_0_1;
        QData/*63:0*/ transmit__DOT____VdfgRegularize_h5930731e_0_2;
        QData/*63:0*/ __Vdly__rx_write_data;
        VlUnpacked<IData/*31:0*/, 16> __PVT__registers__DOT__bank;
        VlUnpacked<CData/*2:0*/, 6> __PVT__registers__DOT__pending;
    };

    // INTERNAL VARIABLES
    Vtb_link_queue__Syms* vlSymsp;
    const char* vlNamep;

    // CONSTRUCTORS
    Vtb_link_queue_link_framer();
    ~Vtb_link_queue_link_framer();
    void ctor(Vtb_link_queue__Syms* symsp, const char* namep);
    void dtor();
    VL_UNCOPYABLE(Vtb_link_queue_link_framer);

    // INTERNAL METHODS
    void __Vconfigure(bool first);
};


#endif  // guard
