// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue___024root___act_sequent__TOP__4(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__4\n"); );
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
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__stamp;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__stamp = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body);
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__up;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__up = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__Vfuncout = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__take;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__take = 0;
    SData/*15:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__data;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__data = 0;
    CData/*1:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__k;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__k = 0;
    VlWide<4>/*127:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout;
    VL_ZERO_W(128, __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout);
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__end_index;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__end_index = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__stamp;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__stamp = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body);
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__up;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__up = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__Vfuncout = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__take;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__take = 0;
    SData/*15:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__data;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__data = 0;
    CData/*1:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__k;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__k = 0;
    VlWide<4>/*127:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout;
    VL_ZERO_W(128, __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout);
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__end_index;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__end_index = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body);
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__skipped;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__skipped = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body);
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__skipped;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__skipped = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__16__far;
    __Vtask_tb_link_queue__DOT__check_header__16__far = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__16__frame;
    __Vtask_tb_link_queue__DOT__check_header__16__frame = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__16__intact;
    __Vtask_tb_link_queue__DOT__check_header__16__intact = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__16__xoff;
    __Vtask_tb_link_queue__DOT__check_header__16__xoff = 0;
    CData/*6:0*/ __Vtask_tb_link_queue__DOT__check_header__16__ack;
    __Vtask_tb_link_queue__DOT__check_header__16__ack = 0;
    VlUnpacked<IData/*31:0*/, 16> __Vtask_tb_link_queue__DOT__check_header__16__reads;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_header__16__reads[__Vi0] = 0;
    }
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__16__states;
    __Vtask_tb_link_queue__DOT__check_header__16__states = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__16__slow_states;
    __Vtask_tb_link_queue__DOT__check_header__16__slow_states = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__16__lag;
    __Vtask_tb_link_queue__DOT__check_header__16__lag = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__20__far;
    __Vtask_tb_link_queue__DOT__check_header__20__far = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__20__frame;
    __Vtask_tb_link_queue__DOT__check_header__20__frame = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__20__intact;
    __Vtask_tb_link_queue__DOT__check_header__20__intact = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__20__xoff;
    __Vtask_tb_link_queue__DOT__check_header__20__xoff = 0;
    CData/*6:0*/ __Vtask_tb_link_queue__DOT__check_header__20__ack;
    __Vtask_tb_link_queue__DOT__check_header__20__ack = 0;
    VlUnpacked<IData/*31:0*/, 16> __Vtask_tb_link_queue__DOT__check_header__20__reads;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_header__20__reads[__Vi0] = 0;
    }
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__20__states;
    __Vtask_tb_link_queue__DOT__check_header__20__states = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__20__slow_states;
    __Vtask_tb_link_queue__DOT__check_header__20__slow_states = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__20__lag;
    __Vtask_tb_link_queue__DOT__check_header__20__lag = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__stamp;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__stamp = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body);
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__up;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__up = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__Vfuncout = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__take;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__take = 0;
    SData/*15:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__data;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__data = 0;
    CData/*1:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__k;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__k = 0;
    VlWide<4>/*127:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout;
    VL_ZERO_W(128, __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout);
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__end_index;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__end_index = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__stamp;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__stamp = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body);
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__up;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__up = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__Vfuncout = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__take;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__take = 0;
    SData/*15:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__data;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__data = 0;
    CData/*1:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__k;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__k = 0;
    VlWide<4>/*127:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout;
    VL_ZERO_W(128, __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout);
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__end_index;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__end_index = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body);
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__skipped;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__skipped = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body);
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__skipped;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__skipped = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__38__far;
    __Vtask_tb_link_queue__DOT__check_header__38__far = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__38__frame;
    __Vtask_tb_link_queue__DOT__check_header__38__frame = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__38__intact;
    __Vtask_tb_link_queue__DOT__check_header__38__intact = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__38__xoff;
    __Vtask_tb_link_queue__DOT__check_header__38__xoff = 0;
    CData/*6:0*/ __Vtask_tb_link_queue__DOT__check_header__38__ack;
    __Vtask_tb_link_queue__DOT__check_header__38__ack = 0;
    VlUnpacked<IData/*31:0*/, 16> __Vtask_tb_link_queue__DOT__check_header__38__reads;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_header__38__reads[__Vi0] = 0;
    }
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__38__states;
    __Vtask_tb_link_queue__DOT__check_header__38__states = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__38__slow_states;
    __Vtask_tb_link_queue__DOT__check_header__38__slow_states = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__38__lag;
    __Vtask_tb_link_queue__DOT__check_header__38__lag = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__42__far;
    __Vtask_tb_link_queue__DOT__check_header__42__far = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__42__frame;
    __Vtask_tb_link_queue__DOT__check_header__42__frame = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__42__intact;
    __Vtask_tb_link_queue__DOT__check_header__42__intact = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__42__xoff;
    __Vtask_tb_link_queue__DOT__check_header__42__xoff = 0;
    CData/*6:0*/ __Vtask_tb_link_queue__DOT__check_header__42__ack;
    __Vtask_tb_link_queue__DOT__check_header__42__ack = 0;
    VlUnpacked<IData/*31:0*/, 16> __Vtask_tb_link_queue__DOT__check_header__42__reads;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_header__42__reads[__Vi0] = 0;
    }
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__42__states;
    __Vtask_tb_link_queue__DOT__check_header__42__states = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__42__slow_states;
    __Vtask_tb_link_queue__DOT__check_header__42__slow_states = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__42__lag;
    __Vtask_tb_link_queue__DOT__check_header__42__lag = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__stamp;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__stamp = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body);
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__up;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__up = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__Vfuncout = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__take;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__take = 0;
    SData/*15:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__data;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__data = 0;
    CData/*1:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__k;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__k = 0;
    VlWide<4>/*127:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout;
    VL_ZERO_W(128, __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout);
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__end_index;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__end_index = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__stamp;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__stamp = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body);
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__up;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__up = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__Vfuncout = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__take;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__take = 0;
    SData/*15:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__data;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__data = 0;
    CData/*1:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__k;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__k = 0;
    VlWide<4>/*127:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout;
    VL_ZERO_W(128, __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout);
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__end_index;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__end_index = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body);
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__skipped;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__skipped = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e = 0;
    VlWide<4>/*127:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body);
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__skipped;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__skipped = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__60__far;
    __Vtask_tb_link_queue__DOT__check_header__60__far = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__60__frame;
    __Vtask_tb_link_queue__DOT__check_header__60__frame = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__60__intact;
    __Vtask_tb_link_queue__DOT__check_header__60__intact = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__60__xoff;
    __Vtask_tb_link_queue__DOT__check_header__60__xoff = 0;
    CData/*6:0*/ __Vtask_tb_link_queue__DOT__check_header__60__ack;
    __Vtask_tb_link_queue__DOT__check_header__60__ack = 0;
    VlUnpacked<IData/*31:0*/, 16> __Vtask_tb_link_queue__DOT__check_header__60__reads;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_header__60__reads[__Vi0] = 0;
    }
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__60__states;
    __Vtask_tb_link_queue__DOT__check_header__60__states = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__60__slow_states;
    __Vtask_tb_link_queue__DOT__check_header__60__slow_states = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__60__lag;
    __Vtask_tb_link_queue__DOT__check_header__60__lag = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__64__far;
    __Vtask_tb_link_queue__DOT__check_header__64__far = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__64__frame;
    __Vtask_tb_link_queue__DOT__check_header__64__frame = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__64__intact;
    __Vtask_tb_link_queue__DOT__check_header__64__intact = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__check_header__64__xoff;
    __Vtask_tb_link_queue__DOT__check_header__64__xoff = 0;
    CData/*6:0*/ __Vtask_tb_link_queue__DOT__check_header__64__ack;
    __Vtask_tb_link_queue__DOT__check_header__64__ack = 0;
    VlUnpacked<IData/*31:0*/, 16> __Vtask_tb_link_queue__DOT__check_header__64__reads;
    for (int __Vi0 = 0; __Vi0 < 16; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_header__64__reads[__Vi0] = 0;
    }
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__64__states;
    __Vtask_tb_link_queue__DOT__check_header__64__states = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__check_header__64__slow_states;
    __Vtask_tb_link_queue__DOT__check_header__64__slow_states = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k;
    __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_header__64__lag;
    __Vtask_tb_link_queue__DOT__check_header__64__lag = 0;
    VlWide<3>/*95:0*/ __Vtemp_36;
    VlWide<3>/*95:0*/ __Vtemp_43;
    VlWide<3>/*95:0*/ __Vtemp_82;
    VlWide<3>/*95:0*/ __Vtemp_89;
    VlWide<3>/*95:0*/ __Vtemp_128;
    VlWide<3>/*95:0*/ __Vtemp_135;
    // Body
    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__xoff_out) 
         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__xoff_out) 
            | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__xoff_out)))) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__xoff_seen = 1U;
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__xoff_seen = 1U;
    }
    if (((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__ack_in_window)) 
         & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__VdfgRegularize_h270002ed_0_0))) {
        vlSelfRef.tb_link_queue__DOT__acks_ignored 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__acks_ignored);
    }
    if (((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__ack_in_window)) 
         & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__VdfgRegularize_h270002ed_0_0))) {
        vlSelfRef.tb_link_queue__DOT__far_acks_ignored 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__far_acks_ignored);
    }
    if (((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__ack_in_window)) 
         & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__VdfgRegularize_h270002ed_0_0))) {
        vlSelfRef.tb_link_queue__DOT__acks_ignored 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__acks_ignored);
    }
    if (((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__ack_in_window)) 
         & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__VdfgRegularize_h270002ed_0_0))) {
        vlSelfRef.tb_link_queue__DOT__far_acks_ignored 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__far_acks_ignored);
    }
    if (((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__ack_in_window)) 
         & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__VdfgRegularize_h270002ed_0_0))) {
        vlSelfRef.tb_link_queue__DOT__acks_ignored 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__acks_ignored);
    }
    if (((~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__ack_in_window)) 
         & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__VdfgRegularize_h270002ed_0_0))) {
        vlSelfRef.tb_link_queue__DOT__far_acks_ignored 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__far_acks_ignored);
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.rx_write_commit) {
        vlSelfRef.tb_link_queue__DOT__near_commits[0U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__near_commits[0U]);
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_commit) {
        vlSelfRef.tb_link_queue__DOT__far_commits[0U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__far_commits[0U]);
    }
    if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
        vlSelfRef.tb_link_queue__DOT__near_commits[0U] 
            = vlSelfRef.tb_link_queue__DOT__cells_read[3U];
    }
    if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
        vlSelfRef.tb_link_queue__DOT__far_commits[0U] 
            = vlSelfRef.tb_link_queue__DOT__cells_read[0U];
    }
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__near_commits[0U] 
           - vlSelfRef.tb_link_queue__DOT__cells_read[3U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__far_commits[0U] 
           - vlSelfRef.tb_link_queue__DOT__cells_read[0U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__near_commits[0U] 
           - vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[15U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__far_commits[0U] 
           - vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[15U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_model = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[15U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[14U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[15U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[14U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[14U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[13U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[14U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[13U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[13U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[12U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[13U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[12U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[12U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[11U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[12U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[11U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[11U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[10U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[11U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[10U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[10U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[9U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[10U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[9U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[9U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[8U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[9U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[8U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[8U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[7U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[8U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[7U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[7U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[6U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[7U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[6U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[6U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[5U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[6U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[5U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[5U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[4U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[5U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[4U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[4U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[4U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[0U] 
        = vlSelfRef.tb_link_queue__DOT__cells_read[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[0U] 
        = vlSelfRef.tb_link_queue__DOT__cells_read[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_model));
    if (((IData)(vlSelfRef.tb_link_queue__DOT__header_checks) 
         & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid))) {
        __Vtask_tb_link_queue__DOT__check_header__16__slow_states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_slow_history;
        __Vtask_tb_link_queue__DOT__check_header__16__states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_xoff_history;
        vlSelfRef.tb_link_queue__DOT__headers_checked[0U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__headers_checked[0U]);
        __Vtask_tb_link_queue__DOT__check_header__16__reads[0U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[0U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[1U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[1U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[2U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[2U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[3U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[3U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[4U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[4U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[5U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[5U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[6U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[6U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[7U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[7U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[8U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[8U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[9U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[9U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[10U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[10U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[11U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[11U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[12U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[12U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[13U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[13U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[14U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[14U];
        __Vtask_tb_link_queue__DOT__check_header__16__reads[15U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_read_history[15U];
        __Vtask_tb_link_queue__DOT__check_header__16__ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack;
        __Vtask_tb_link_queue__DOT__check_header__16__xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff;
        __Vtask_tb_link_queue__DOT__check_header__16__intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact;
        __Vtask_tb_link_queue__DOT__check_header__16__frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame;
        __Vtask_tb_link_queue__DOT__check_header__16__far = 0U;
        if (__Vtask_tb_link_queue__DOT__check_header__16__frame) {
            __Vtemp_36[0U] = 0x72616d65U;
            __Vtemp_36[1U] = 0x6c6c2066U;
            __Vtemp_36[2U] = 0x00006365U;
            vlSelfRef.tb_link_queue__DOT__frame_headers[(1U 
                                                         & __Vtask_tb_link_queue__DOT__check_header__16__far)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_headers
                   [(1U & __Vtask_tb_link_queue__DOT__check_header__16__far)]);
            if (__Vtask_tb_link_queue__DOT__check_header__16__xoff) {
                vlSelfRef.tb_link_queue__DOT__frame_xoff[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__16__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_xoff
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__16__far)]);
            }
            if ((0U != (IData)(__Vtask_tb_link_queue__DOT__check_header__16__ack))) {
                vlSelfRef.tb_link_queue__DOT__frame_acks[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__16__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_acks
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__16__far)]);
            }
        } else {
            __Vtemp_36[0U] = 0x20736574U;
            __Vtemp_36[1U] = 0x69646c65U;
            __Vtemp_36[2U] = 0U;
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__16__carrier 
            = VL_CVT_PACK_STR_NW(3, __Vtemp_36);
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__16__where 
            = VL_SFORMATF_N_NX("near end of link 0, %@",0,
                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__16__carrier)) ;
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__16__intact)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__17__message 
                = VL_SFORMATF_N_NX("%@: malformed link header",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__16__where)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__17__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__check_header__16__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__16__lag))) {
            if (((0x0000007fU & __Vtask_tb_link_queue__DOT__check_header__16__reads
                  [(0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k)]) 
                 == (IData)(__Vtask_tb_link_queue__DOT__check_header__16__ack))) {
                __Vtask_tb_link_queue__DOT__check_header__16__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk4__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__16__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__18__message 
                = VL_SFORMATF_N_NX("%@: ack %0#, but its merge had read %0d to %0d cells (%0d to %0d modulo 128)",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__16__where),
                                   7,(IData)(__Vtask_tb_link_queue__DOT__check_header__16__ack),
                                   32,__Vtask_tb_link_queue__DOT__check_header__16__reads[15U],
                                   32,__Vtask_tb_link_queue__DOT__check_header__16__reads[0U],
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__16__reads[15U], (IData)(0x00000080U)),
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__16__reads[0U], (IData)(0x00000080U))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__18__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__16__lag, vlSelfRef.tb_link_queue__DOT__ack_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__ack_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__16__lag;
        }
        __Vtask_tb_link_queue__DOT__check_header__16__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__16__lag))) {
            if ((1U & ((IData)(__Vtask_tb_link_queue__DOT__check_header__16__xoff)
                        ? ((IData)(__Vtask_tb_link_queue__DOT__check_header__16__slow_states) 
                           >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k))
                        : (~ ((IData)(__Vtask_tb_link_queue__DOT__check_header__16__states) 
                              >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k)))))) {
                __Vtask_tb_link_queue__DOT__check_header__16__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__16__unnamedblk5__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__16__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__19__message 
                = VL_SFORMATF_N_NX("%@: xoff %0#, but its RX FIFO called for %0# throughout",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__16__where),
                                   1,(IData)(__Vtask_tb_link_queue__DOT__check_header__16__xoff),
                                   1,(1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__16__xoff)))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__19__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__16__lag, vlSelfRef.tb_link_queue__DOT__xoff_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__xoff_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__16__lag;
        }
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__header_checks) 
         & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid))) {
        __Vtask_tb_link_queue__DOT__check_header__20__slow_states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_slow_history;
        vlSelfRef.tb_link_queue__DOT__headers_checked[1U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__headers_checked[1U]);
        __Vtask_tb_link_queue__DOT__check_header__20__states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_xoff_history;
        __Vtask_tb_link_queue__DOT__check_header__20__reads[0U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[0U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[1U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[1U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[2U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[2U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[3U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[3U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[4U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[4U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[5U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[5U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[6U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[6U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[7U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[7U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[8U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[8U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[9U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[9U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[10U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[10U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[11U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[11U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[12U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[12U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[13U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[13U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[14U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[14U];
        __Vtask_tb_link_queue__DOT__check_header__20__reads[15U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_read_history[15U];
        __Vtask_tb_link_queue__DOT__check_header__20__ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack;
        __Vtask_tb_link_queue__DOT__check_header__20__xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff;
        __Vtask_tb_link_queue__DOT__check_header__20__intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact;
        __Vtask_tb_link_queue__DOT__check_header__20__frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame;
        __Vtask_tb_link_queue__DOT__check_header__20__far = 1U;
        if (__Vtask_tb_link_queue__DOT__check_header__20__frame) {
            __Vtemp_43[0U] = 0x72616d65U;
            __Vtemp_43[1U] = 0x6c6c2066U;
            __Vtemp_43[2U] = 0x00006365U;
            vlSelfRef.tb_link_queue__DOT__frame_headers[(1U 
                                                         & __Vtask_tb_link_queue__DOT__check_header__20__far)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_headers
                   [(1U & __Vtask_tb_link_queue__DOT__check_header__20__far)]);
            if (__Vtask_tb_link_queue__DOT__check_header__20__xoff) {
                vlSelfRef.tb_link_queue__DOT__frame_xoff[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__20__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_xoff
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__20__far)]);
            }
            if ((0U != (IData)(__Vtask_tb_link_queue__DOT__check_header__20__ack))) {
                vlSelfRef.tb_link_queue__DOT__frame_acks[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__20__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_acks
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__20__far)]);
            }
        } else {
            __Vtemp_43[0U] = 0x20736574U;
            __Vtemp_43[1U] = 0x69646c65U;
            __Vtemp_43[2U] = 0U;
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__20__carrier 
            = VL_CVT_PACK_STR_NW(3, __Vtemp_43);
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__20__where 
            = VL_SFORMATF_N_NX("far end of link 0, %@",0,
                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__20__carrier)) ;
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__20__intact)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__21__message 
                = VL_SFORMATF_N_NX("%@: malformed link header",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__20__where)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__21__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__check_header__20__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__20__lag))) {
            if (((0x0000007fU & __Vtask_tb_link_queue__DOT__check_header__20__reads
                  [(0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k)]) 
                 == (IData)(__Vtask_tb_link_queue__DOT__check_header__20__ack))) {
                __Vtask_tb_link_queue__DOT__check_header__20__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk4__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__20__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__22__message 
                = VL_SFORMATF_N_NX("%@: ack %0#, but its merge had read %0d to %0d cells (%0d to %0d modulo 128)",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__20__where),
                                   7,(IData)(__Vtask_tb_link_queue__DOT__check_header__20__ack),
                                   32,__Vtask_tb_link_queue__DOT__check_header__20__reads[15U],
                                   32,__Vtask_tb_link_queue__DOT__check_header__20__reads[0U],
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__20__reads[15U], (IData)(0x00000080U)),
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__20__reads[0U], (IData)(0x00000080U))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__22__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__20__lag, vlSelfRef.tb_link_queue__DOT__ack_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__ack_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__20__lag;
        }
        __Vtask_tb_link_queue__DOT__check_header__20__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__20__lag))) {
            if ((1U & ((IData)(__Vtask_tb_link_queue__DOT__check_header__20__xoff)
                        ? ((IData)(__Vtask_tb_link_queue__DOT__check_header__20__slow_states) 
                           >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k))
                        : (~ ((IData)(__Vtask_tb_link_queue__DOT__check_header__20__states) 
                              >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k)))))) {
                __Vtask_tb_link_queue__DOT__check_header__20__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__20__unnamedblk5__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__20__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__23__message 
                = VL_SFORMATF_N_NX("%@: xoff %0#, but its RX FIFO called for %0# throughout",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__20__where),
                                   1,(IData)(__Vtask_tb_link_queue__DOT__check_header__20__xoff),
                                   1,(1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__20__xoff)))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__23__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__20__lag, vlSelfRef.tb_link_queue__DOT__xoff_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__xoff_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__20__lag;
        }
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.rx_write_commit) {
        vlSelfRef.tb_link_queue__DOT__near_commits[1U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__near_commits[1U]);
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.rx_write_commit) {
        vlSelfRef.tb_link_queue__DOT__far_commits[1U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__far_commits[1U]);
    }
    if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
        vlSelfRef.tb_link_queue__DOT__near_commits[1U] 
            = vlSelfRef.tb_link_queue__DOT__cells_read[4U];
    }
    if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
        vlSelfRef.tb_link_queue__DOT__far_commits[1U] 
            = vlSelfRef.tb_link_queue__DOT__cells_read[1U];
    }
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__near_commits[1U] 
           - vlSelfRef.tb_link_queue__DOT__cells_read[4U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__far_commits[1U] 
           - vlSelfRef.tb_link_queue__DOT__cells_read[1U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__near_commits[1U] 
           - vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[15U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__far_commits[1U] 
           - vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[15U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_model = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[15U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[14U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[15U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[14U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[14U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[13U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[14U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[13U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[13U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[12U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[13U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[12U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[12U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[11U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[12U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[11U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[11U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[10U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[11U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[10U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[10U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[9U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[10U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[9U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[9U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[8U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[9U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[8U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[8U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[7U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[8U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[7U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[7U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[6U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[7U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[6U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[6U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[5U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[6U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[5U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[5U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[4U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[5U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[4U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[4U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[4U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[0U] 
        = vlSelfRef.tb_link_queue__DOT__cells_read[4U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[0U] 
        = vlSelfRef.tb_link_queue__DOT__cells_read[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_model));
    if (((IData)(vlSelfRef.tb_link_queue__DOT__header_checks) 
         & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid))) {
        __Vtask_tb_link_queue__DOT__check_header__38__slow_states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_slow_history;
        __Vtask_tb_link_queue__DOT__check_header__38__states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_xoff_history;
        vlSelfRef.tb_link_queue__DOT__headers_checked[0U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__headers_checked[0U]);
        __Vtask_tb_link_queue__DOT__check_header__38__reads[0U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[0U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[1U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[1U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[2U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[2U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[3U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[3U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[4U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[4U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[5U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[5U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[6U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[6U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[7U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[7U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[8U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[8U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[9U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[9U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[10U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[10U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[11U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[11U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[12U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[12U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[13U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[13U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[14U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[14U];
        __Vtask_tb_link_queue__DOT__check_header__38__reads[15U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_read_history[15U];
        __Vtask_tb_link_queue__DOT__check_header__38__ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack;
        __Vtask_tb_link_queue__DOT__check_header__38__xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff;
        __Vtask_tb_link_queue__DOT__check_header__38__intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact;
        __Vtask_tb_link_queue__DOT__check_header__38__frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame;
        __Vtask_tb_link_queue__DOT__check_header__38__far = 0U;
        if (__Vtask_tb_link_queue__DOT__check_header__38__frame) {
            __Vtemp_82[0U] = 0x72616d65U;
            __Vtemp_82[1U] = 0x6c6c2066U;
            __Vtemp_82[2U] = 0x00006365U;
            vlSelfRef.tb_link_queue__DOT__frame_headers[(1U 
                                                         & __Vtask_tb_link_queue__DOT__check_header__38__far)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_headers
                   [(1U & __Vtask_tb_link_queue__DOT__check_header__38__far)]);
            if (__Vtask_tb_link_queue__DOT__check_header__38__xoff) {
                vlSelfRef.tb_link_queue__DOT__frame_xoff[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__38__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_xoff
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__38__far)]);
            }
            if ((0U != (IData)(__Vtask_tb_link_queue__DOT__check_header__38__ack))) {
                vlSelfRef.tb_link_queue__DOT__frame_acks[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__38__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_acks
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__38__far)]);
            }
        } else {
            __Vtemp_82[0U] = 0x20736574U;
            __Vtemp_82[1U] = 0x69646c65U;
            __Vtemp_82[2U] = 0U;
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__38__carrier 
            = VL_CVT_PACK_STR_NW(3, __Vtemp_82);
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__38__where 
            = VL_SFORMATF_N_NX("near end of link 1, %@",0,
                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__38__carrier)) ;
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__38__intact)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__39__message 
                = VL_SFORMATF_N_NX("%@: malformed link header",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__38__where)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__39__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__check_header__38__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__38__lag))) {
            if (((0x0000007fU & __Vtask_tb_link_queue__DOT__check_header__38__reads
                  [(0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k)]) 
                 == (IData)(__Vtask_tb_link_queue__DOT__check_header__38__ack))) {
                __Vtask_tb_link_queue__DOT__check_header__38__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk4__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__38__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__40__message 
                = VL_SFORMATF_N_NX("%@: ack %0#, but its merge had read %0d to %0d cells (%0d to %0d modulo 128)",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__38__where),
                                   7,(IData)(__Vtask_tb_link_queue__DOT__check_header__38__ack),
                                   32,__Vtask_tb_link_queue__DOT__check_header__38__reads[15U],
                                   32,__Vtask_tb_link_queue__DOT__check_header__38__reads[0U],
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__38__reads[15U], (IData)(0x00000080U)),
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__38__reads[0U], (IData)(0x00000080U))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__40__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__38__lag, vlSelfRef.tb_link_queue__DOT__ack_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__ack_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__38__lag;
        }
        __Vtask_tb_link_queue__DOT__check_header__38__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__38__lag))) {
            if ((1U & ((IData)(__Vtask_tb_link_queue__DOT__check_header__38__xoff)
                        ? ((IData)(__Vtask_tb_link_queue__DOT__check_header__38__slow_states) 
                           >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k))
                        : (~ ((IData)(__Vtask_tb_link_queue__DOT__check_header__38__states) 
                              >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k)))))) {
                __Vtask_tb_link_queue__DOT__check_header__38__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__38__unnamedblk5__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__38__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__41__message 
                = VL_SFORMATF_N_NX("%@: xoff %0#, but its RX FIFO called for %0# throughout",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__38__where),
                                   1,(IData)(__Vtask_tb_link_queue__DOT__check_header__38__xoff),
                                   1,(1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__38__xoff)))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__41__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__38__lag, vlSelfRef.tb_link_queue__DOT__xoff_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__xoff_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__38__lag;
        }
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__header_checks) 
         & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid))) {
        __Vtask_tb_link_queue__DOT__check_header__42__slow_states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_slow_history;
        vlSelfRef.tb_link_queue__DOT__headers_checked[1U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__headers_checked[1U]);
        __Vtask_tb_link_queue__DOT__check_header__42__states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_xoff_history;
        __Vtask_tb_link_queue__DOT__check_header__42__reads[0U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[0U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[1U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[1U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[2U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[2U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[3U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[3U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[4U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[4U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[5U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[5U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[6U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[6U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[7U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[7U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[8U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[8U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[9U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[9U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[10U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[10U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[11U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[11U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[12U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[12U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[13U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[13U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[14U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[14U];
        __Vtask_tb_link_queue__DOT__check_header__42__reads[15U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_read_history[15U];
        __Vtask_tb_link_queue__DOT__check_header__42__ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack;
        __Vtask_tb_link_queue__DOT__check_header__42__xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff;
        __Vtask_tb_link_queue__DOT__check_header__42__intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact;
        __Vtask_tb_link_queue__DOT__check_header__42__frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame;
        __Vtask_tb_link_queue__DOT__check_header__42__far = 1U;
        if (__Vtask_tb_link_queue__DOT__check_header__42__frame) {
            __Vtemp_89[0U] = 0x72616d65U;
            __Vtemp_89[1U] = 0x6c6c2066U;
            __Vtemp_89[2U] = 0x00006365U;
            vlSelfRef.tb_link_queue__DOT__frame_headers[(1U 
                                                         & __Vtask_tb_link_queue__DOT__check_header__42__far)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_headers
                   [(1U & __Vtask_tb_link_queue__DOT__check_header__42__far)]);
            if (__Vtask_tb_link_queue__DOT__check_header__42__xoff) {
                vlSelfRef.tb_link_queue__DOT__frame_xoff[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__42__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_xoff
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__42__far)]);
            }
            if ((0U != (IData)(__Vtask_tb_link_queue__DOT__check_header__42__ack))) {
                vlSelfRef.tb_link_queue__DOT__frame_acks[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__42__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_acks
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__42__far)]);
            }
        } else {
            __Vtemp_89[0U] = 0x20736574U;
            __Vtemp_89[1U] = 0x69646c65U;
            __Vtemp_89[2U] = 0U;
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__42__carrier 
            = VL_CVT_PACK_STR_NW(3, __Vtemp_89);
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__42__where 
            = VL_SFORMATF_N_NX("far end of link 1, %@",0,
                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__42__carrier)) ;
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__42__intact)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__43__message 
                = VL_SFORMATF_N_NX("%@: malformed link header",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__42__where)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__43__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__check_header__42__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__42__lag))) {
            if (((0x0000007fU & __Vtask_tb_link_queue__DOT__check_header__42__reads
                  [(0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k)]) 
                 == (IData)(__Vtask_tb_link_queue__DOT__check_header__42__ack))) {
                __Vtask_tb_link_queue__DOT__check_header__42__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk4__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__42__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__44__message 
                = VL_SFORMATF_N_NX("%@: ack %0#, but its merge had read %0d to %0d cells (%0d to %0d modulo 128)",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__42__where),
                                   7,(IData)(__Vtask_tb_link_queue__DOT__check_header__42__ack),
                                   32,__Vtask_tb_link_queue__DOT__check_header__42__reads[15U],
                                   32,__Vtask_tb_link_queue__DOT__check_header__42__reads[0U],
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__42__reads[15U], (IData)(0x00000080U)),
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__42__reads[0U], (IData)(0x00000080U))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__44__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__42__lag, vlSelfRef.tb_link_queue__DOT__ack_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__ack_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__42__lag;
        }
        __Vtask_tb_link_queue__DOT__check_header__42__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__42__lag))) {
            if ((1U & ((IData)(__Vtask_tb_link_queue__DOT__check_header__42__xoff)
                        ? ((IData)(__Vtask_tb_link_queue__DOT__check_header__42__slow_states) 
                           >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k))
                        : (~ ((IData)(__Vtask_tb_link_queue__DOT__check_header__42__states) 
                              >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k)))))) {
                __Vtask_tb_link_queue__DOT__check_header__42__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__42__unnamedblk5__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__42__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__45__message 
                = VL_SFORMATF_N_NX("%@: xoff %0#, but its RX FIFO called for %0# throughout",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__42__where),
                                   1,(IData)(__Vtask_tb_link_queue__DOT__check_header__42__xoff),
                                   1,(1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__42__xoff)))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__45__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__42__lag, vlSelfRef.tb_link_queue__DOT__xoff_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__xoff_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__42__lag;
        }
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.rx_write_commit) {
        vlSelfRef.tb_link_queue__DOT__near_commits[2U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__near_commits[2U]);
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.rx_write_commit) {
        vlSelfRef.tb_link_queue__DOT__far_commits[2U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__far_commits[2U]);
    }
    if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__write_state))) {
        vlSelfRef.tb_link_queue__DOT__near_commits[2U] 
            = vlSelfRef.tb_link_queue__DOT__cells_read[5U];
    }
    if ((0U != (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__write_state))) {
        vlSelfRef.tb_link_queue__DOT__far_commits[2U] 
            = vlSelfRef.tb_link_queue__DOT__cells_read[2U];
    }
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__near_commits[2U] 
           - vlSelfRef.tb_link_queue__DOT__cells_read[5U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__far_commits[2U] 
           - vlSelfRef.tb_link_queue__DOT__cells_read[2U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__near_commits[2U] 
           - vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[15U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_model = 0U;
    }
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held 
        = (vlSelfRef.tb_link_queue__DOT__far_commits[2U] 
           - vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[15U]);
    if (VL_LTES_III(32, 0x00000030U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_model = 1U;
    } else if (VL_GTES_III(32, 0x00000028U, tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk2__DOT__held)) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_model = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[15U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[14U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[15U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[14U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[14U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[13U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[14U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[13U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[13U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[12U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[13U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[12U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[12U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[11U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[12U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[11U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[11U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[10U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[11U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[10U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[10U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[9U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[10U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[9U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[9U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[8U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[9U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[8U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[8U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[7U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[8U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[7U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[7U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[6U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[7U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[6U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[6U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[5U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[6U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[5U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[5U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[4U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[5U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[4U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[4U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[4U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[0U] 
        = vlSelfRef.tb_link_queue__DOT__cells_read[5U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[0U] 
        = vlSelfRef.tb_link_queue__DOT__cells_read[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_model));
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_history 
        = ((0x0000fffeU & ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_history) 
                           << 1U)) | (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_model));
    if (((IData)(vlSelfRef.tb_link_queue__DOT__header_checks) 
         & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid))) {
        __Vtask_tb_link_queue__DOT__check_header__60__slow_states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_slow_history;
        __Vtask_tb_link_queue__DOT__check_header__60__states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_xoff_history;
        vlSelfRef.tb_link_queue__DOT__headers_checked[0U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__headers_checked[0U]);
        __Vtask_tb_link_queue__DOT__check_header__60__reads[0U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[0U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[1U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[1U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[2U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[2U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[3U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[3U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[4U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[4U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[5U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[5U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[6U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[6U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[7U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[7U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[8U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[8U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[9U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[9U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[10U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[10U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[11U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[11U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[12U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[12U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[13U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[13U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[14U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[14U];
        __Vtask_tb_link_queue__DOT__check_header__60__reads[15U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_read_history[15U];
        __Vtask_tb_link_queue__DOT__check_header__60__ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack;
        __Vtask_tb_link_queue__DOT__check_header__60__xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff;
        __Vtask_tb_link_queue__DOT__check_header__60__intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact;
        __Vtask_tb_link_queue__DOT__check_header__60__frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame;
        __Vtask_tb_link_queue__DOT__check_header__60__far = 0U;
        if (__Vtask_tb_link_queue__DOT__check_header__60__frame) {
            __Vtemp_128[0U] = 0x72616d65U;
            __Vtemp_128[1U] = 0x6c6c2066U;
            __Vtemp_128[2U] = 0x00006365U;
            vlSelfRef.tb_link_queue__DOT__frame_headers[(1U 
                                                         & __Vtask_tb_link_queue__DOT__check_header__60__far)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_headers
                   [(1U & __Vtask_tb_link_queue__DOT__check_header__60__far)]);
            if (__Vtask_tb_link_queue__DOT__check_header__60__xoff) {
                vlSelfRef.tb_link_queue__DOT__frame_xoff[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__60__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_xoff
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__60__far)]);
            }
            if ((0U != (IData)(__Vtask_tb_link_queue__DOT__check_header__60__ack))) {
                vlSelfRef.tb_link_queue__DOT__frame_acks[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__60__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_acks
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__60__far)]);
            }
        } else {
            __Vtemp_128[0U] = 0x20736574U;
            __Vtemp_128[1U] = 0x69646c65U;
            __Vtemp_128[2U] = 0U;
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__60__carrier 
            = VL_CVT_PACK_STR_NW(3, __Vtemp_128);
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__60__where 
            = VL_SFORMATF_N_NX("near end of link 2, %@",0,
                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__60__carrier)) ;
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__60__intact)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__61__message 
                = VL_SFORMATF_N_NX("%@: malformed link header",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__60__where)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__61__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__check_header__60__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__60__lag))) {
            if (((0x0000007fU & __Vtask_tb_link_queue__DOT__check_header__60__reads
                  [(0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k)]) 
                 == (IData)(__Vtask_tb_link_queue__DOT__check_header__60__ack))) {
                __Vtask_tb_link_queue__DOT__check_header__60__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk4__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__60__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__62__message 
                = VL_SFORMATF_N_NX("%@: ack %0#, but its merge had read %0d to %0d cells (%0d to %0d modulo 128)",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__60__where),
                                   7,(IData)(__Vtask_tb_link_queue__DOT__check_header__60__ack),
                                   32,__Vtask_tb_link_queue__DOT__check_header__60__reads[15U],
                                   32,__Vtask_tb_link_queue__DOT__check_header__60__reads[0U],
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__60__reads[15U], (IData)(0x00000080U)),
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__60__reads[0U], (IData)(0x00000080U))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__62__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__60__lag, vlSelfRef.tb_link_queue__DOT__ack_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__ack_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__60__lag;
        }
        __Vtask_tb_link_queue__DOT__check_header__60__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__60__lag))) {
            if ((1U & ((IData)(__Vtask_tb_link_queue__DOT__check_header__60__xoff)
                        ? ((IData)(__Vtask_tb_link_queue__DOT__check_header__60__slow_states) 
                           >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k))
                        : (~ ((IData)(__Vtask_tb_link_queue__DOT__check_header__60__states) 
                              >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k)))))) {
                __Vtask_tb_link_queue__DOT__check_header__60__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__60__unnamedblk5__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__60__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__63__message 
                = VL_SFORMATF_N_NX("%@: xoff %0#, but its RX FIFO called for %0# throughout",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__60__where),
                                   1,(IData)(__Vtask_tb_link_queue__DOT__check_header__60__xoff),
                                   1,(1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__60__xoff)))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__63__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__60__lag, vlSelfRef.tb_link_queue__DOT__xoff_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__xoff_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__60__lag;
        }
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__header_checks) 
         & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid))) {
        __Vtask_tb_link_queue__DOT__check_header__64__slow_states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_slow_history;
        vlSelfRef.tb_link_queue__DOT__headers_checked[1U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__headers_checked[1U]);
        __Vtask_tb_link_queue__DOT__check_header__64__states 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_xoff_history;
        __Vtask_tb_link_queue__DOT__check_header__64__reads[0U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[0U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[1U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[1U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[2U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[2U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[3U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[3U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[4U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[4U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[5U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[5U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[6U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[6U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[7U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[7U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[8U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[8U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[9U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[9U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[10U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[10U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[11U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[11U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[12U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[12U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[13U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[13U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[14U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[14U];
        __Vtask_tb_link_queue__DOT__check_header__64__reads[15U] 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_read_history[15U];
        __Vtask_tb_link_queue__DOT__check_header__64__ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack;
        __Vtask_tb_link_queue__DOT__check_header__64__xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff;
        __Vtask_tb_link_queue__DOT__check_header__64__intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact;
        __Vtask_tb_link_queue__DOT__check_header__64__frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame;
        __Vtask_tb_link_queue__DOT__check_header__64__far = 1U;
        if (__Vtask_tb_link_queue__DOT__check_header__64__frame) {
            __Vtemp_135[0U] = 0x72616d65U;
            __Vtemp_135[1U] = 0x6c6c2066U;
            __Vtemp_135[2U] = 0x00006365U;
            vlSelfRef.tb_link_queue__DOT__frame_headers[(1U 
                                                         & __Vtask_tb_link_queue__DOT__check_header__64__far)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_headers
                   [(1U & __Vtask_tb_link_queue__DOT__check_header__64__far)]);
            if (__Vtask_tb_link_queue__DOT__check_header__64__xoff) {
                vlSelfRef.tb_link_queue__DOT__frame_xoff[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__64__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_xoff
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__64__far)]);
            }
            if ((0U != (IData)(__Vtask_tb_link_queue__DOT__check_header__64__ack))) {
                vlSelfRef.tb_link_queue__DOT__frame_acks[(1U 
                                                          & __Vtask_tb_link_queue__DOT__check_header__64__far)] 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__frame_acks
                       [(1U & __Vtask_tb_link_queue__DOT__check_header__64__far)]);
            }
        } else {
            __Vtemp_135[0U] = 0x20736574U;
            __Vtemp_135[1U] = 0x69646c65U;
            __Vtemp_135[2U] = 0U;
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__64__carrier 
            = VL_CVT_PACK_STR_NW(3, __Vtemp_135);
        vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__64__where 
            = VL_SFORMATF_N_NX("far end of link 2, %@",0,
                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__64__carrier)) ;
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__64__intact)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__65__message 
                = VL_SFORMATF_N_NX("%@: malformed link header",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__64__where)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__65__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__check_header__64__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__64__lag))) {
            if (((0x0000007fU & __Vtask_tb_link_queue__DOT__check_header__64__reads
                  [(0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k)]) 
                 == (IData)(__Vtask_tb_link_queue__DOT__check_header__64__ack))) {
                __Vtask_tb_link_queue__DOT__check_header__64__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk4__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__64__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__66__message 
                = VL_SFORMATF_N_NX("%@: ack %0#, but its merge had read %0d to %0d cells (%0d to %0d modulo 128)",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__64__where),
                                   7,(IData)(__Vtask_tb_link_queue__DOT__check_header__64__ack),
                                   32,__Vtask_tb_link_queue__DOT__check_header__64__reads[15U],
                                   32,__Vtask_tb_link_queue__DOT__check_header__64__reads[0U],
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__64__reads[15U], (IData)(0x00000080U)),
                                   32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_header__64__reads[0U], (IData)(0x00000080U))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__66__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__64__lag, vlSelfRef.tb_link_queue__DOT__ack_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__ack_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__64__lag;
        }
        __Vtask_tb_link_queue__DOT__check_header__64__lag = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k = 0U;
        while ((VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k) 
                & VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__64__lag))) {
            if ((1U & ((IData)(__Vtask_tb_link_queue__DOT__check_header__64__xoff)
                        ? ((IData)(__Vtask_tb_link_queue__DOT__check_header__64__slow_states) 
                           >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k))
                        : (~ ((IData)(__Vtask_tb_link_queue__DOT__check_header__64__states) 
                              >> (0x0000000fU & __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k)))))) {
                __Vtask_tb_link_queue__DOT__check_header__64__lag 
                    = __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k;
            }
            __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_header__64__unnamedblk5__DOT__k);
        }
        if (VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_header__64__lag)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__67__message 
                = VL_SFORMATF_N_NX("%@: xoff %0#, but its RX FIFO called for %0# throughout",0,
                                   -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_header__64__where),
                                   1,(IData)(__Vtask_tb_link_queue__DOT__check_header__64__xoff),
                                   1,(1U & (~ (IData)(__Vtask_tb_link_queue__DOT__check_header__64__xoff)))) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__67__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else if (VL_GTS_III(32, __Vtask_tb_link_queue__DOT__check_header__64__lag, vlSelfRef.tb_link_queue__DOT__xoff_lag_max)) {
            vlSelfRef.tb_link_queue__DOT__xoff_lag_max 
                = __Vtask_tb_link_queue__DOT__check_header__64__lag;
        }
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take) 
         & (3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)))) {
        if ((((0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data)) 
              & (2U == (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start))) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf))) {
            vlSelfRef.tb_link_queue__DOT__time_between_frames 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_between_frames);
        }
        if ((0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf 
                = (1U == (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start));
        }
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take) 
         & (3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)))) {
        if ((((0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data)) 
              & (2U == (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start))) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf))) {
            vlSelfRef.tb_link_queue__DOT__time_between_frames 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_between_frames);
        }
        if ((0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf 
                = (1U == (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start));
        }
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take) 
         & (3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)))) {
        if ((((0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data)) 
              & (2U == (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start))) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf))) {
            vlSelfRef.tb_link_queue__DOT__time_between_frames 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_between_frames);
        }
        if ((0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf 
                = (1U == (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start));
        }
    }
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__up 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__session;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[0U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[1U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[2U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[3U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__k 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__data 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__Vfuncout 
        = (((IData)(__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__take) 
            & (3U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__k))) 
           & (0xf7f7U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__data)));
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__stamp 
        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__5__Vfuncout;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e = 0U;
    if (__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__stamp) {
        if ((1U & ((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid)) 
                   | VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)])))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__6__message 
                = VL_SFORMATF_N_NX("link 0 %s end: a K23.7 pair with no request outstanding",0,
                                   32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)
                                        ? 0x00666172U
                                        : 0x6e656172U)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__6__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else {
            vlSelfRef.tb_link_queue__DOT__time_sent[(1U 
                                                     & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)][0U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_sent
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)][0U]);
            vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)][0U].push_back(
                                                                                VL_CVT_W_A(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body, vlSelfRef.tb_link_queue__DOT__time_expected
                                                                                [
                                                                                (1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)][0U]
                                                                                .atDefault()));
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[(1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] 
                = vlSelfRef.tb_link_queue__DOT__time_hold;
        }
    }
    if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] 
               - (IData)(1U));
    } else if ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid = 0U;
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[0U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[1U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[2U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[3U] 
            = VL_RANDOM_I();
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait[(1U 
                                                                           & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] 
            = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period)
                ? VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), 
                                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_period))
                : 0U);
    } else if ((((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid)) 
                 & (IData)(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__up)) 
                & VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period))) {
        if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait
                       [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)])) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait[(1U 
                                                                               & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] 
                = (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] 
                   - (IData)(1U));
        } else {
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id 
                = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid = 1U;
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__end_index 
                = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e;
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[0U] 
                = ((__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id 
                    << 0x00000010U) | (0x0000ffffU 
                                       & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[1U] 
                = ((0x0000a5a5U ^ (__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id 
                                   >> 0x00000010U)) 
                   | ((IData)((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id)))) 
                      << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[2U] 
                = (((IData)((QData)((IData)(((IData)(0x9e3779b1U) 
                                             * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id)))) 
                    >> 0x00000010U) | ((IData)(((QData)((IData)(
                                                                ((IData)(0x9e3779b1U) 
                                                                 * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id))) 
                                                >> 0x00000020U)) 
                                       << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[3U] 
                = ((0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[3U]) 
                   | ((IData)(((QData)((IData)(((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id))) 
                               >> 0x00000020U)) >> 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[3U] 
                = ((0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[3U]) 
                   | (((0x0000ff00U & (((IData)(1U) 
                                        + __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__end_index) 
                                       << 8U)) | (0x000000ffU 
                                                  & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__id)) 
                      << 0x00000010U));
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[0U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[0U];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[1U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[1U];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[2U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[2U];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[3U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__7__Vfuncout[3U];
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id[(1U 
                                                                             & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__e)]);
        }
    }
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__valid;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[0U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[1U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[2U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__4__body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__up 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__session;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[0U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[1U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[2U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[3U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__k 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__data 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__Vfuncout 
        = (((IData)(__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__take) 
            & (3U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__k))) 
           & (0xf7f7U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__data)));
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__stamp 
        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__stm_taken__9__Vfuncout;
    __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e = 1U;
    if (__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__stamp) {
        if ((1U & ((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid)) 
                   | VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)])))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__10__message 
                = VL_SFORMATF_N_NX("link 0 %s end: a K23.7 pair with no request outstanding",0,
                                   32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)
                                        ? 0x00666172U
                                        : 0x6e656172U)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__10__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else {
            vlSelfRef.tb_link_queue__DOT__time_sent[(1U 
                                                     & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)][0U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_sent
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)][0U]);
            vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)][0U].push_back(
                                                                                VL_CVT_W_A(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body, vlSelfRef.tb_link_queue__DOT__time_expected
                                                                                [
                                                                                (1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)][0U]
                                                                                .atDefault()));
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[(1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] 
                = vlSelfRef.tb_link_queue__DOT__time_hold;
        }
    }
    if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] 
               - (IData)(1U));
    } else if ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid = 0U;
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[0U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[1U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[2U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[3U] 
            = VL_RANDOM_I();
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait[(1U 
                                                                           & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] 
            = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period)
                ? VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), 
                                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_period))
                : 0U);
    } else if ((((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid)) 
                 & (IData)(__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__up)) 
                & VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period))) {
        if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait
                       [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)])) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait[(1U 
                                                                               & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] 
                = (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_wait
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] 
                   - (IData)(1U));
        } else {
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id 
                = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid = 1U;
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__end_index 
                = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e;
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[0U] 
                = ((__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id 
                    << 0x00000010U) | (0x0000ffffU 
                                       & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[1U] 
                = ((0x0000a5a5U ^ (__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id 
                                   >> 0x00000010U)) 
                   | ((IData)((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id)))) 
                      << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[2U] 
                = (((IData)((QData)((IData)(((IData)(0x9e3779b1U) 
                                             * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id)))) 
                    >> 0x00000010U) | ((IData)(((QData)((IData)(
                                                                ((IData)(0x9e3779b1U) 
                                                                 * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id))) 
                                                >> 0x00000020U)) 
                                       << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[3U] 
                = ((0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[3U]) 
                   | ((IData)(((QData)((IData)(((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id))) 
                               >> 0x00000020U)) >> 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[3U] 
                = ((0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[3U]) 
                   | (((0x0000ff00U & (((IData)(1U) 
                                        + __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__end_index) 
                                       << 8U)) | (0x000000ffU 
                                                  & __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__id)) 
                      << 0x00000010U));
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[0U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[0U];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[1U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[1U];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[2U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[2U];
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[3U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_message__11__Vfuncout[3U];
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id[(1U 
                                                                             & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__time_id
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__e)]);
        }
    }
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__valid;
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[0U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[1U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[2U];
    tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_requester__8__body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U] 
        = tb_link_queue__DOT__link__BRA__0__KET____DOT__unnamedblk1__DOT__body[3U];
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.time_receive_valid) {
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[0U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[1U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[0U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[1U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[2U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[1U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[2U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[3U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[2U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[3U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[4U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.__PVT__receive__DOT__pairs[3U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e = 0U;
        {
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__skipped = 0U;
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__skipped = 0U;
            while ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_expected
                               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].size()) 
                    & (0U != ((((vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].at(0U)[0U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[0U]) 
                                | (vlSelfRef.tb_link_queue__DOT__time_expected
                                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].at(0U)[1U] 
                                   ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[1U])) 
                               | (vlSelfRef.tb_link_queue__DOT__time_expected
                                  [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].at(0U)[2U] 
                                  ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[2U])) 
                              | (vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].at(0U)[3U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body[3U]))))) {
                (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                                   & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].pop_front();
                __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__skipped 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__skipped);
            }
            if ((0U == vlSelfRef.tb_link_queue__DOT__time_expected
                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].size())) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__13__message 
                    = VL_SFORMATF_N_NX("link 0 %s end delivered time message %x, which was not sent",0,
                                       32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)
                                            ? 0x6e656172U
                                            : 0x00666172U),
                                       128,__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__body.data()) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__13__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                goto __Vlabel0;
            }
            (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                               & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U].pop_front();
            vlSelfRef.tb_link_queue__DOT__time_received[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_received
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U]);
            vlSelfRef.tb_link_queue__DOT__time_skipped[(1U 
                                                        & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U] 
                = (vlSelfRef.tb_link_queue__DOT__time_skipped
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__e)][0U] 
                   + __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__12__skipped);
            __Vlabel0: ;
        }
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.time_receive_valid) {
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[0U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[1U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[0U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[1U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[2U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[1U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[2U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[3U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[2U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[3U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[4U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.__PVT__receive__DOT__pairs[3U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e = 1U;
        {
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__skipped = 0U;
            __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__skipped = 0U;
            while ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_expected
                               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].size()) 
                    & (0U != ((((vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].at(0U)[0U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[0U]) 
                                | (vlSelfRef.tb_link_queue__DOT__time_expected
                                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].at(0U)[1U] 
                                   ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[1U])) 
                               | (vlSelfRef.tb_link_queue__DOT__time_expected
                                  [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].at(0U)[2U] 
                                  ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[2U])) 
                              | (vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].at(0U)[3U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body[3U]))))) {
                (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                                   & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].pop_front();
                __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__skipped 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__skipped);
            }
            if ((0U == vlSelfRef.tb_link_queue__DOT__time_expected
                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].size())) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__15__message 
                    = VL_SFORMATF_N_NX("link 0 %s end delivered time message %x, which was not sent",0,
                                       32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)
                                            ? 0x6e656172U
                                            : 0x00666172U),
                                       128,__Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__body.data()) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__15__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                goto __Vlabel1;
            }
            (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                               & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U].pop_front();
            vlSelfRef.tb_link_queue__DOT__time_received[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_received
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U]);
            vlSelfRef.tb_link_queue__DOT__time_skipped[(1U 
                                                        & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U] 
                = (vlSelfRef.tb_link_queue__DOT__time_skipped
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__e)][0U] 
                   + __Vtask_tb_link_queue__DOT__link__BRA__0__KET____DOT__time_receiver__14__skipped);
            __Vlabel1: ;
        }
    }
    if ((vlSelfRef.tb_link_queue__DOT__time_damaged[0U][0U] 
         != vlSelfRef.tb_link_queue__DOT__time_damaged_seen[0U][0U])) {
        vlSelfRef.tb_link_queue__DOT__time_damaged_seen[0U][0U] 
            = vlSelfRef.tb_link_queue__DOT__time_damaged[0U][0U];
        vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_forward 
            = (6U & (IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_forward));
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward 
            = (1U | (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward));
    }
    if ((vlSelfRef.tb_link_queue__DOT__time_damaged[1U][0U] 
         != vlSelfRef.tb_link_queue__DOT__time_damaged_seen[1U][0U])) {
        vlSelfRef.tb_link_queue__DOT__time_damaged_seen[1U][0U] 
            = vlSelfRef.tb_link_queue__DOT__time_damaged[1U][0U];
        vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_reverse 
            = (6U & (IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_reverse));
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse 
            = (1U | (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse));
    }
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__up 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__session;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[0U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[1U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[2U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[3U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__k 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__data 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__Vfuncout 
        = (((IData)(__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__take) 
            & (3U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__k))) 
           & (0xf7f7U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__data)));
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__stamp 
        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__27__Vfuncout;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e = 0U;
    if (__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__stamp) {
        if ((1U & ((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid)) 
                   | VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)])))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__28__message 
                = VL_SFORMATF_N_NX("link 1 %s end: a K23.7 pair with no request outstanding",0,
                                   32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)
                                        ? 0x00666172U
                                        : 0x6e656172U)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__28__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else {
            vlSelfRef.tb_link_queue__DOT__time_sent[(1U 
                                                     & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)][1U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_sent
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)][1U]);
            vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)][1U].push_back(
                                                                                VL_CVT_W_A(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body, vlSelfRef.tb_link_queue__DOT__time_expected
                                                                                [
                                                                                (1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)][1U]
                                                                                .atDefault()));
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[(1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] 
                = vlSelfRef.tb_link_queue__DOT__time_hold;
        }
    }
    if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] 
               - (IData)(1U));
    } else if ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid = 0U;
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[0U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[1U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[2U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[3U] 
            = VL_RANDOM_I();
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait[(1U 
                                                                           & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] 
            = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period)
                ? VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), 
                                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_period))
                : 0U);
    } else if ((((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid)) 
                 & (IData)(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__up)) 
                & VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period))) {
        if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait
                       [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)])) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait[(1U 
                                                                               & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] 
                = (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] 
                   - (IData)(1U));
        } else {
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id 
                = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid = 1U;
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__end_index 
                = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e;
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[0U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id))))) 
                    << 0x00000010U) | (0x0000ffffU 
                                       & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[1U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id))))) 
                    >> 0x00000010U) | ((IData)(((((QData)((IData)(
                                                                  ((IData)(0x9e3779b1U) 
                                                                   * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id))) 
                                                  << 0x00000020U) 
                                                 | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id)))) 
                                                >> 0x00000020U)) 
                                       << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[2U] 
                = ((0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[2U]) 
                   | ((IData)(((((QData)((IData)(((IData)(0x9e3779b1U) 
                                                  * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id))) 
                                 << 0x00000020U) | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id)))) 
                               >> 0x00000020U)) >> 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[2U] 
                = (0x00010000U | (0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[2U]));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[3U] 
                = (0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[3U]);
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[3U] 
                = ((0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[3U]) 
                   | (((0x0000ff00U & (((IData)(1U) 
                                        + __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__end_index) 
                                       << 8U)) | (0x000000ffU 
                                                  & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__id)) 
                      << 0x00000010U));
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[0U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[0U];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[1U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[1U];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[2U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[2U];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[3U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__29__Vfuncout[3U];
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id[(1U 
                                                                             & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__e)]);
        }
    }
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__valid;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[0U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[1U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[2U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__26__body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__up 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__session;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[0U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[1U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[2U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[3U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__k 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__data 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__Vfuncout 
        = (((IData)(__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__take) 
            & (3U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__k))) 
           & (0xf7f7U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__data)));
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__stamp 
        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__stm_taken__31__Vfuncout;
    __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e = 1U;
    if (__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__stamp) {
        if ((1U & ((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid)) 
                   | VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)])))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__32__message 
                = VL_SFORMATF_N_NX("link 1 %s end: a K23.7 pair with no request outstanding",0,
                                   32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)
                                        ? 0x00666172U
                                        : 0x6e656172U)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__32__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else {
            vlSelfRef.tb_link_queue__DOT__time_sent[(1U 
                                                     & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)][1U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_sent
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)][1U]);
            vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)][1U].push_back(
                                                                                VL_CVT_W_A(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body, vlSelfRef.tb_link_queue__DOT__time_expected
                                                                                [
                                                                                (1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)][1U]
                                                                                .atDefault()));
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[(1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] 
                = vlSelfRef.tb_link_queue__DOT__time_hold;
        }
    }
    if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] 
               - (IData)(1U));
    } else if ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid = 0U;
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[0U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[1U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[2U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[3U] 
            = VL_RANDOM_I();
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait[(1U 
                                                                           & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] 
            = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period)
                ? VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), 
                                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_period))
                : 0U);
    } else if ((((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid)) 
                 & (IData)(__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__up)) 
                & VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period))) {
        if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait
                       [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)])) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait[(1U 
                                                                               & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] 
                = (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_wait
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] 
                   - (IData)(1U));
        } else {
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id 
                = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid = 1U;
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__end_index 
                = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e;
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[0U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id))))) 
                    << 0x00000010U) | (0x0000ffffU 
                                       & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[1U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id))))) 
                    >> 0x00000010U) | ((IData)(((((QData)((IData)(
                                                                  ((IData)(0x9e3779b1U) 
                                                                   * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id))) 
                                                  << 0x00000020U) 
                                                 | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id)))) 
                                                >> 0x00000020U)) 
                                       << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[2U] 
                = ((0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[2U]) 
                   | ((IData)(((((QData)((IData)(((IData)(0x9e3779b1U) 
                                                  * __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id))) 
                                 << 0x00000020U) | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id)))) 
                               >> 0x00000020U)) >> 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[2U] 
                = (0x00010000U | (0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[2U]));
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[3U] 
                = (0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[3U]);
            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[3U] 
                = ((0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[3U]) 
                   | (((0x0000ff00U & (((IData)(1U) 
                                        + __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__end_index) 
                                       << 8U)) | (0x000000ffU 
                                                  & __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__id)) 
                      << 0x00000010U));
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[0U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[0U];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[1U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[1U];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[2U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[2U];
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[3U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_message__33__Vfuncout[3U];
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id[(1U 
                                                                             & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__time_id
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__e)]);
        }
    }
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__valid;
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[0U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[1U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[2U];
    tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_requester__30__body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U] 
        = tb_link_queue__DOT__link__BRA__1__KET____DOT__unnamedblk1__DOT__body[3U];
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.time_receive_valid) {
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[0U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[1U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[0U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[1U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[2U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[1U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[2U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[3U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[2U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[3U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[4U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.__PVT__receive__DOT__pairs[3U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e = 0U;
        {
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__skipped = 0U;
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__skipped = 0U;
            while ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_expected
                               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].size()) 
                    & (0U != ((((vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].at(0U)[0U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[0U]) 
                                | (vlSelfRef.tb_link_queue__DOT__time_expected
                                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].at(0U)[1U] 
                                   ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[1U])) 
                               | (vlSelfRef.tb_link_queue__DOT__time_expected
                                  [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].at(0U)[2U] 
                                  ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[2U])) 
                              | (vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].at(0U)[3U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body[3U]))))) {
                (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                                   & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].pop_front();
                __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__skipped 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__skipped);
            }
            if ((0U == vlSelfRef.tb_link_queue__DOT__time_expected
                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].size())) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__35__message 
                    = VL_SFORMATF_N_NX("link 1 %s end delivered time message %x, which was not sent",0,
                                       32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)
                                            ? 0x6e656172U
                                            : 0x00666172U),
                                       128,__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__body.data()) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__35__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                goto __Vlabel2;
            }
            (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                               & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U].pop_front();
            vlSelfRef.tb_link_queue__DOT__time_received[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_received
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U]);
            vlSelfRef.tb_link_queue__DOT__time_skipped[(1U 
                                                        & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U] 
                = (vlSelfRef.tb_link_queue__DOT__time_skipped
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__e)][1U] 
                   + __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__34__skipped);
            __Vlabel2: ;
        }
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.time_receive_valid) {
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[0U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[1U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[0U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[1U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[2U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[1U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[2U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[3U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[2U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[3U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[4U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.__PVT__receive__DOT__pairs[3U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e = 1U;
        {
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__skipped = 0U;
            __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__skipped = 0U;
            while ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_expected
                               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].size()) 
                    & (0U != ((((vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].at(0U)[0U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[0U]) 
                                | (vlSelfRef.tb_link_queue__DOT__time_expected
                                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].at(0U)[1U] 
                                   ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[1U])) 
                               | (vlSelfRef.tb_link_queue__DOT__time_expected
                                  [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].at(0U)[2U] 
                                  ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[2U])) 
                              | (vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].at(0U)[3U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body[3U]))))) {
                (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                                   & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].pop_front();
                __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__skipped 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__skipped);
            }
            if ((0U == vlSelfRef.tb_link_queue__DOT__time_expected
                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].size())) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__37__message 
                    = VL_SFORMATF_N_NX("link 1 %s end delivered time message %x, which was not sent",0,
                                       32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)
                                            ? 0x6e656172U
                                            : 0x00666172U),
                                       128,__Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__body.data()) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__37__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                goto __Vlabel3;
            }
            (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                               & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U].pop_front();
            vlSelfRef.tb_link_queue__DOT__time_received[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_received
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U]);
            vlSelfRef.tb_link_queue__DOT__time_skipped[(1U 
                                                        & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U] 
                = (vlSelfRef.tb_link_queue__DOT__time_skipped
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__e)][1U] 
                   + __Vtask_tb_link_queue__DOT__link__BRA__1__KET____DOT__time_receiver__36__skipped);
            __Vlabel3: ;
        }
    }
    if ((vlSelfRef.tb_link_queue__DOT__time_damaged[0U][1U] 
         != vlSelfRef.tb_link_queue__DOT__time_damaged_seen[0U][1U])) {
        vlSelfRef.tb_link_queue__DOT__time_damaged_seen[0U][1U] 
            = vlSelfRef.tb_link_queue__DOT__time_damaged[0U][1U];
        vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_forward 
            = (5U & (IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_forward));
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward 
            = (2U | (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward));
    }
    if ((vlSelfRef.tb_link_queue__DOT__time_damaged[1U][1U] 
         != vlSelfRef.tb_link_queue__DOT__time_damaged_seen[1U][1U])) {
        vlSelfRef.tb_link_queue__DOT__time_damaged_seen[1U][1U] 
            = vlSelfRef.tb_link_queue__DOT__time_damaged[1U][1U];
        vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_reverse 
            = (5U & (IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_reverse));
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse 
            = (2U | (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse));
    }
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__up 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__session;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[0U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[1U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[2U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[3U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__k 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__data 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__Vfuncout 
        = (((IData)(__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__take) 
            & (3U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__k))) 
           & (0xf7f7U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__data)));
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__stamp 
        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__49__Vfuncout;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e = 0U;
    if (__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__stamp) {
        if ((1U & ((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid)) 
                   | VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)])))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__50__message 
                = VL_SFORMATF_N_NX("link 2 %s end: a K23.7 pair with no request outstanding",0,
                                   32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)
                                        ? 0x00666172U
                                        : 0x6e656172U)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__50__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else {
            vlSelfRef.tb_link_queue__DOT__time_sent[(1U 
                                                     & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)][2U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_sent
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)][2U]);
            vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)][2U].push_back(
                                                                                VL_CVT_W_A(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body, vlSelfRef.tb_link_queue__DOT__time_expected
                                                                                [
                                                                                (1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)][2U]
                                                                                .atDefault()));
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[(1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] 
                = vlSelfRef.tb_link_queue__DOT__time_hold;
        }
    }
    if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] 
               - (IData)(1U));
    } else if ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid = 0U;
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[0U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[1U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[2U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[3U] 
            = VL_RANDOM_I();
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait[(1U 
                                                                           & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] 
            = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period)
                ? VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), 
                                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_period))
                : 0U);
    } else if ((((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid)) 
                 & (IData)(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__up)) 
                & VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period))) {
        if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait
                       [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)])) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait[(1U 
                                                                               & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] 
                = (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] 
                   - (IData)(1U));
        } else {
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id 
                = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid = 1U;
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__end_index 
                = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e;
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[0U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id))))) 
                    << 0x00000010U) | (0x0000ffffU 
                                       & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[1U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id))))) 
                    >> 0x00000010U) | ((IData)(((((QData)((IData)(
                                                                  ((IData)(0x9e3779b1U) 
                                                                   * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id))) 
                                                  << 0x00000020U) 
                                                 | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id)))) 
                                                >> 0x00000020U)) 
                                       << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[2U] 
                = ((0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[2U]) 
                   | ((IData)(((((QData)((IData)(((IData)(0x9e3779b1U) 
                                                  * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id))) 
                                 << 0x00000020U) | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id)))) 
                               >> 0x00000020U)) >> 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[2U] 
                = (0x00020000U | (0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[2U]));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[3U] 
                = (0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[3U]);
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[3U] 
                = ((0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[3U]) 
                   | (((0x0000ff00U & (((IData)(1U) 
                                        + __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__end_index) 
                                       << 8U)) | (0x000000ffU 
                                                  & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__id)) 
                      << 0x00000010U));
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[0U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[0U];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[1U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[1U];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[2U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[2U];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[3U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__51__Vfuncout[3U];
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id[(1U 
                                                                             & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__e)]);
        }
    }
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__valid;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[0U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[1U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[2U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__48__body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__up 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__session;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[0U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[1U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[2U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[3U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U];
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__k 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__data 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__Vfuncout 
        = (((IData)(__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__take) 
            & (3U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__k))) 
           & (0xf7f7U == (IData)(__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__data)));
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__stamp 
        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__stm_taken__53__Vfuncout;
    __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e = 1U;
    if (__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__stamp) {
        if ((1U & ((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid)) 
                   | VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)])))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__54__message 
                = VL_SFORMATF_N_NX("link 2 %s end: a K23.7 pair with no request outstanding",0,
                                   32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)
                                        ? 0x00666172U
                                        : 0x6e656172U)) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__54__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        } else {
            vlSelfRef.tb_link_queue__DOT__time_sent[(1U 
                                                     & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)][2U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_sent
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)][2U]);
            vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)][2U].push_back(
                                                                                VL_CVT_W_A(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body, vlSelfRef.tb_link_queue__DOT__time_expected
                                                                                [
                                                                                (1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)][2U]
                                                                                .atDefault()));
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[(1U 
                                                                                & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] 
                = vlSelfRef.tb_link_queue__DOT__time_hold;
        }
    }
    if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] 
               - (IData)(1U));
    } else if ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)])) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_holding[(1U 
                                                                              & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] = 0xffffffffU;
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid = 0U;
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[0U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[1U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[2U] 
            = VL_RANDOM_I();
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[3U] 
            = VL_RANDOM_I();
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait[(1U 
                                                                           & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] 
            = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period)
                ? VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), 
                                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_period))
                : 0U);
    } else if ((((~ (IData)(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid)) 
                 & (IData)(__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__up)) 
                & VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_period))) {
        if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait
                       [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)])) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait[(1U 
                                                                               & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] 
                = (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_wait
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] 
                   - (IData)(1U));
        } else {
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id 
                = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id
                [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid = 1U;
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__end_index 
                = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e;
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[0U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id))))) 
                    << 0x00000010U) | (0x0000ffffU 
                                       & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[1U] 
                = (((IData)((((QData)((IData)(((IData)(0x9e3779b1U) 
                                               * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id))) 
                              << 0x00000020U) | (QData)((IData)(
                                                                (0xa5a50000U 
                                                                 ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id))))) 
                    >> 0x00000010U) | ((IData)(((((QData)((IData)(
                                                                  ((IData)(0x9e3779b1U) 
                                                                   * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id))) 
                                                  << 0x00000020U) 
                                                 | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id)))) 
                                                >> 0x00000020U)) 
                                       << 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[2U] 
                = ((0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[2U]) 
                   | ((IData)(((((QData)((IData)(((IData)(0x9e3779b1U) 
                                                  * __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id))) 
                                 << 0x00000020U) | (QData)((IData)(
                                                                   (0xa5a50000U 
                                                                    ^ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id)))) 
                               >> 0x00000020U)) >> 0x00000010U));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[2U] 
                = (0x00020000U | (0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[2U]));
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[3U] 
                = (0xffff0000U & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[3U]);
            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[3U] 
                = ((0x0000ffffU & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[3U]) 
                   | (((0x0000ff00U & (((IData)(1U) 
                                        + __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__end_index) 
                                       << 8U)) | (0x000000ffU 
                                                  & __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__id)) 
                      << 0x00000010U));
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[0U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[0U];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[1U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[1U];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[2U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[2U];
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[3U] 
                = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_message__55__Vfuncout[3U];
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id[(1U 
                                                                             & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__time_id
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__e)]);
        }
    }
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__valid;
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[0U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[1U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[2U];
    tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U] 
        = __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_requester__52__body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U] 
        = tb_link_queue__DOT__link__BRA__2__KET____DOT__unnamedblk1__DOT__body[3U];
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.time_receive_valid) {
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[0U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[1U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[0U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[1U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[2U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[1U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[2U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[3U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[2U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[3U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[4U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.__PVT__receive__DOT__pairs[3U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e = 0U;
        {
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__skipped = 0U;
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__skipped = 0U;
            while ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_expected
                               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].size()) 
                    & (0U != ((((vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].at(0U)[0U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[0U]) 
                                | (vlSelfRef.tb_link_queue__DOT__time_expected
                                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].at(0U)[1U] 
                                   ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[1U])) 
                               | (vlSelfRef.tb_link_queue__DOT__time_expected
                                  [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].at(0U)[2U] 
                                  ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[2U])) 
                              | (vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].at(0U)[3U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body[3U]))))) {
                (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                                   & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].pop_front();
                __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__skipped 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__skipped);
            }
            if ((0U == vlSelfRef.tb_link_queue__DOT__time_expected
                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].size())) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__57__message 
                    = VL_SFORMATF_N_NX("link 2 %s end delivered time message %x, which was not sent",0,
                                       32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)
                                            ? 0x6e656172U
                                            : 0x00666172U),
                                       128,__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__body.data()) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__57__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                goto __Vlabel4;
            }
            (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                               & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U].pop_front();
            vlSelfRef.tb_link_queue__DOT__time_received[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_received
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U]);
            vlSelfRef.tb_link_queue__DOT__time_skipped[(1U 
                                                        & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U] 
                = (vlSelfRef.tb_link_queue__DOT__time_skipped
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__e)][2U] 
                   + __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__56__skipped);
            __Vlabel4: ;
        }
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.time_receive_valid) {
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[0U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[1U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[0U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[1U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[2U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[1U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[2U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[3U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[2U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[3U] 
            = ((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[4U] 
                << 0x00000010U) | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.__PVT__receive__DOT__pairs[3U] 
                                   >> 0x00000010U));
        __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e = 1U;
        {
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__skipped = 0U;
            __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__skipped = 0U;
            while ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_expected
                               [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].size()) 
                    & (0U != ((((vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].at(0U)[0U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[0U]) 
                                | (vlSelfRef.tb_link_queue__DOT__time_expected
                                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].at(0U)[1U] 
                                   ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[1U])) 
                               | (vlSelfRef.tb_link_queue__DOT__time_expected
                                  [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].at(0U)[2U] 
                                  ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[2U])) 
                              | (vlSelfRef.tb_link_queue__DOT__time_expected
                                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].at(0U)[3U] 
                                 ^ __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body[3U]))))) {
                (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                                   & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].pop_front();
                __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__skipped 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__skipped);
            }
            if ((0U == vlSelfRef.tb_link_queue__DOT__time_expected
                 [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].size())) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__59__message 
                    = VL_SFORMATF_N_NX("link 2 %s end delivered time message %x, which was not sent",0,
                                       32,((0U != __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)
                                            ? 0x6e656172U
                                            : 0x00666172U),
                                       128,__Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__body.data()) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__59__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                goto __Vlabel5;
            }
            (void)vlSelfRef.tb_link_queue__DOT__time_expected[(1U 
                                                               & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U].pop_front();
            vlSelfRef.tb_link_queue__DOT__time_received[(1U 
                                                         & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U] 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__time_received
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U]);
            vlSelfRef.tb_link_queue__DOT__time_skipped[(1U 
                                                        & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U] 
                = (vlSelfRef.tb_link_queue__DOT__time_skipped
                   [(1U & __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__e)][2U] 
                   + __Vtask_tb_link_queue__DOT__link__BRA__2__KET____DOT__time_receiver__58__skipped);
            __Vlabel5: ;
        }
    }
    if ((vlSelfRef.tb_link_queue__DOT__time_damaged[0U][2U] 
         != vlSelfRef.tb_link_queue__DOT__time_damaged_seen[0U][2U])) {
        vlSelfRef.tb_link_queue__DOT__time_damaged_seen[0U][2U] 
            = vlSelfRef.tb_link_queue__DOT__time_damaged[0U][2U];
        vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_forward 
            = (3U & (IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_forward));
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward 
            = (4U | (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward));
    }
    if ((vlSelfRef.tb_link_queue__DOT__time_damaged[1U][2U] 
         != vlSelfRef.tb_link_queue__DOT__time_damaged_seen[1U][2U])) {
        vlSelfRef.tb_link_queue__DOT__time_damaged_seen[1U][2U] 
            = vlSelfRef.tb_link_queue__DOT__time_damaged[1U][2U];
        vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_reverse 
            = (3U & (IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_reverse));
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse 
            = (4U | (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse));
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__5(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__5\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__source_path = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_source = 9U;
    } else if (vlSelfRef.tb_link_queue__DOT__spray__DOT__start) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining = 7U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__source_path 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray;
        if ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_source 
                = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_source;
        }
    } else if ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining 
            = (7U & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining) 
                     - (IData)(1U)));
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_done 
        = ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
           && (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable) 
                | (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray)) 
               | (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_sprayed)));
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_new 
        = ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
           && (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new));
}

void Vtb_link_queue___024root___act_sequent__TOP__6(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__6\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__cell_first 
        = vlSelfRef.tb_link_queue__DOT__cell_first;
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held;
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__cell_data 
        = vlSelfRef.tb_link_queue__DOT__cell_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid;
}

void Vtb_link_queue___024root___act_sequent__TOP__7(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__7\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__link_enable;
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_source;
    vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid 
        = vlSelfRef.tb_link_queue__DOT__cell_valid;
}

void Vtb_link_queue___024root___act_sequent__TOP__8(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__8\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error;
}

void Vtb_link_queue___024root___act_comb__TOP__1(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_comb__TOP__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
           & (0x0115U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_sprayed 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
           & (0x0116U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
}

void Vtb_link_queue___024root___act_sequent__TOP__9(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__9\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__2__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__2__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__2__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__2__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__2__word;
    __Vfunc_tb_link_queue__DOT__reverse_word__2__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__2__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__2__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__3__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__3__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__3__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__3__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__3__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__3__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__24__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__24__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__24__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__24__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__24__word;
    __Vfunc_tb_link_queue__DOT__reverse_word__24__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__24__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__24__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__25__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__25__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__25__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__25__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__25__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__25__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__46__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__46__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__46__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__46__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__46__word;
    __Vfunc_tb_link_queue__DOT__reverse_word__46__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__46__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__46__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__47__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__47__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__47__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__47__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__47__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__47__mix = 0;
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__cell_first 
        = (((~ (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path))) 
            & (IData)(vlSelfRef.tb_link_queue__DOT__seg_first)) 
           | ((((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.respray_first) 
                & (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path)) 
               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.respray_first) 
                  & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path) 
                     >> 1U))) | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.respray_first) 
                                 & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path) 
                                    >> 2U))));
    if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held = 0U;
    } else if (vlSelfRef.tb_link_queue__DOT__core_snapshot) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count;
    }
    if (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__registers__DOT__restart) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new) 
               & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count 
            = ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray)) 
               & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset)));
    } else {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count 
            = (vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count 
               + (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new));
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count 
            = (vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count 
               + (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray)));
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__cell_data 
        = ((vlSelfRef.tb_link_queue__DOT__seg_data 
            & (- (QData)((IData)((1U & (~ (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path)))))))) 
           | (((vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__ring_read_data 
                & (- (QData)((IData)((1U & (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path)))))) 
               | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__ring_read_data 
                  & (- (QData)((IData)((1U & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path) 
                                              >> 1U))))))) 
              | (vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__ring_read_data 
                 & (- (QData)((IData)((1U & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path) 
                                             >> 2U))))))));
    if (vlSelfRef.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index = 0xffffffffU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index = 0xffffffffU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index = 0xffffffffU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait = 0U;
    } else {
        if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index) 
             & VL_GTS_III(32, 7U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index))) {
            __Vfunc_tb_link_queue__DOT__reverse_word__2__word 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index);
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first = 0U;
            __Vfunc_tb_link_queue__DOT__reverse_word__2__id 
                = (vlSelfRef.tb_link_queue__DOT__reverse_made[0U] 
                   - (IData)(1U));
            __Vfunc_tb_link_queue__DOT__reverse_word__2__mix 
                = (((IData)(0x85ebca77U) * __Vfunc_tb_link_queue__DOT__reverse_word__2__id) 
                   + ((IData)(0xc2b2ae3dU) * __Vfunc_tb_link_queue__DOT__reverse_word__2__word));
            __Vfunc_tb_link_queue__DOT__reverse_word__2__Vfuncout 
                = (((QData)((IData)((0xa0000000U | 
                                     (0x00ffffffU & __Vfunc_tb_link_queue__DOT__reverse_word__2__id)))) 
                    << 0x00000020U) | (QData)((IData)(
                                                      ((__Vfunc_tb_link_queue__DOT__reverse_word__2__word 
                                                        << 0x00000018U) 
                                                       | (0x00ffffffU 
                                                          & __Vfunc_tb_link_queue__DOT__reverse_word__2__mix)))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data 
                = __Vfunc_tb_link_queue__DOT__reverse_word__2__Vfuncout;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index);
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index = 0xffffffffU;
            if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait)) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait 
                    = (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait 
                       - (IData)(1U));
            } else if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.cell_ready) 
                        & VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__reverse_made[0U], vlSelfRef.tb_link_queue__DOT__reverse_to_send))) {
                __Vfunc_tb_link_queue__DOT__reverse_word__3__id 
                    = vlSelfRef.tb_link_queue__DOT__reverse_made[0U];
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid = 1U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first = 1U;
                __Vfunc_tb_link_queue__DOT__reverse_word__3__mix 
                    = ((IData)(0x85ebca77U) * __Vfunc_tb_link_queue__DOT__reverse_word__3__id);
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index = 0U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait 
                    = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__reverse_gap)
                        ? VL_MODDIV_III(32, (IData)(
                                                    VL_RANDOM_I()), 
                                        ((IData)(1U) 
                                         + vlSelfRef.tb_link_queue__DOT__reverse_gap))
                        : 0U);
                __Vfunc_tb_link_queue__DOT__reverse_word__3__Vfuncout 
                    = (((QData)((IData)((0xa0000000U 
                                         | (0x00ffffffU 
                                            & __Vfunc_tb_link_queue__DOT__reverse_word__3__id)))) 
                        << 0x00000020U) | (QData)((IData)(
                                                          (0x00ffffffU 
                                                           & __Vfunc_tb_link_queue__DOT__reverse_word__3__mix))));
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data 
                    = __Vfunc_tb_link_queue__DOT__reverse_word__3__Vfuncout;
                vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v0 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__reverse_made[0U]);
                vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v0 = 1U;
            }
        }
        if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index) 
             & VL_GTS_III(32, 7U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index))) {
            __Vfunc_tb_link_queue__DOT__reverse_word__24__word 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index);
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first = 0U;
            __Vfunc_tb_link_queue__DOT__reverse_word__24__id 
                = (vlSelfRef.tb_link_queue__DOT__reverse_made[1U] 
                   - (IData)(1U));
            __Vfunc_tb_link_queue__DOT__reverse_word__24__mix 
                = ((IData)(1U) + (((IData)(0x85ebca77U) 
                                   * __Vfunc_tb_link_queue__DOT__reverse_word__24__id) 
                                  + ((IData)(0xc2b2ae3dU) 
                                     * __Vfunc_tb_link_queue__DOT__reverse_word__24__word)));
            __Vfunc_tb_link_queue__DOT__reverse_word__24__Vfuncout 
                = (((QData)((IData)((0xa1000000U | 
                                     (0x00ffffffU & __Vfunc_tb_link_queue__DOT__reverse_word__24__id)))) 
                    << 0x00000020U) | (QData)((IData)(
                                                      ((__Vfunc_tb_link_queue__DOT__reverse_word__24__word 
                                                        << 0x00000018U) 
                                                       | (0x00ffffffU 
                                                          & __Vfunc_tb_link_queue__DOT__reverse_word__24__mix)))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data 
                = __Vfunc_tb_link_queue__DOT__reverse_word__24__Vfuncout;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index);
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index = 0xffffffffU;
            if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait)) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait 
                    = (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait 
                       - (IData)(1U));
            } else if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.cell_ready) 
                        & VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__reverse_made[1U], vlSelfRef.tb_link_queue__DOT__reverse_to_send))) {
                __Vfunc_tb_link_queue__DOT__reverse_word__25__id 
                    = vlSelfRef.tb_link_queue__DOT__reverse_made[1U];
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid = 1U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first = 1U;
                __Vfunc_tb_link_queue__DOT__reverse_word__25__mix 
                    = ((IData)(1U) + ((IData)(0x85ebca77U) 
                                      * __Vfunc_tb_link_queue__DOT__reverse_word__25__id));
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index = 0U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait 
                    = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__reverse_gap)
                        ? VL_MODDIV_III(32, (IData)(
                                                    VL_RANDOM_I()), 
                                        ((IData)(1U) 
                                         + vlSelfRef.tb_link_queue__DOT__reverse_gap))
                        : 0U);
                __Vfunc_tb_link_queue__DOT__reverse_word__25__Vfuncout 
                    = (((QData)((IData)((0xa1000000U 
                                         | (0x00ffffffU 
                                            & __Vfunc_tb_link_queue__DOT__reverse_word__25__id)))) 
                        << 0x00000020U) | (QData)((IData)(
                                                          (0x00ffffffU 
                                                           & __Vfunc_tb_link_queue__DOT__reverse_word__25__mix))));
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data 
                    = __Vfunc_tb_link_queue__DOT__reverse_word__25__Vfuncout;
                vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v1 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__reverse_made[1U]);
                vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v1 = 1U;
            }
        }
        if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index) 
             & VL_GTS_III(32, 7U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index))) {
            __Vfunc_tb_link_queue__DOT__reverse_word__46__word 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index);
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first = 0U;
            __Vfunc_tb_link_queue__DOT__reverse_word__46__id 
                = (vlSelfRef.tb_link_queue__DOT__reverse_made[2U] 
                   - (IData)(1U));
            __Vfunc_tb_link_queue__DOT__reverse_word__46__mix 
                = ((IData)(2U) + (((IData)(0x85ebca77U) 
                                   * __Vfunc_tb_link_queue__DOT__reverse_word__46__id) 
                                  + ((IData)(0xc2b2ae3dU) 
                                     * __Vfunc_tb_link_queue__DOT__reverse_word__46__word)));
            __Vfunc_tb_link_queue__DOT__reverse_word__46__Vfuncout 
                = (((QData)((IData)((0xa2000000U | 
                                     (0x00ffffffU & __Vfunc_tb_link_queue__DOT__reverse_word__46__id)))) 
                    << 0x00000020U) | (QData)((IData)(
                                                      ((__Vfunc_tb_link_queue__DOT__reverse_word__46__word 
                                                        << 0x00000018U) 
                                                       | (0x00ffffffU 
                                                          & __Vfunc_tb_link_queue__DOT__reverse_word__46__mix)))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data 
                = __Vfunc_tb_link_queue__DOT__reverse_word__46__Vfuncout;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index);
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index = 0xffffffffU;
            if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait)) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait 
                    = (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait 
                       - (IData)(1U));
            } else if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.cell_ready) 
                        & VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__reverse_made[2U], vlSelfRef.tb_link_queue__DOT__reverse_to_send))) {
                __Vfunc_tb_link_queue__DOT__reverse_word__47__id 
                    = vlSelfRef.tb_link_queue__DOT__reverse_made[2U];
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid = 1U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first = 1U;
                __Vfunc_tb_link_queue__DOT__reverse_word__47__mix 
                    = ((IData)(2U) + ((IData)(0x85ebca77U) 
                                      * __Vfunc_tb_link_queue__DOT__reverse_word__47__id));
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index = 0U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait 
                    = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__reverse_gap)
                        ? VL_MODDIV_III(32, (IData)(
                                                    VL_RANDOM_I()), 
                                        ((IData)(1U) 
                                         + vlSelfRef.tb_link_queue__DOT__reverse_gap))
                        : 0U);
                __Vfunc_tb_link_queue__DOT__reverse_word__47__Vfuncout 
                    = (((QData)((IData)((0xa2000000U 
                                         | (0x00ffffffU 
                                            & __Vfunc_tb_link_queue__DOT__reverse_word__47__id)))) 
                        << 0x00000020U) | (QData)((IData)(
                                                          (0x00ffffffU 
                                                           & __Vfunc_tb_link_queue__DOT__reverse_word__47__mix))));
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data 
                    = __Vfunc_tb_link_queue__DOT__reverse_word__47__Vfuncout;
                vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v2 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__reverse_made[2U]);
                vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v2 = 1U;
            }
        }
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__10(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__10\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable = 0x03ffU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source = 0x0fU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid = 0U;
    } else {
        if (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_write))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable 
                = (0x000003ffU & vlSelfRef.tb_link_queue__DOT__core_reg_write_data);
        }
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_source;
        vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid 
            = (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start) 
                | (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining)))
                ? (0x000003ffU & ((IData)(1U) << ((0U 
                                                   != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))
                                                   ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__target)
                                                   : (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target))))
                : 0U);
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__11(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__11\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid = 0U;
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take) {
        if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k)) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact 
                = (1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data) 
                            >> 7U)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data) 
                         >> 0x0fU));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack 
                = (0x0000007fU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data) 
                                  >> 8U));
        } else if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k)) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact 
                = ((0x000000ffU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data) 
                                   >> 8U)) == (0x000000ffU 
                                               & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data) 
                         >> 7U));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack 
                = (0x0000007fU & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data));
        }
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid = 0U;
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take) {
        if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact 
                = (1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data) 
                            >> 7U)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data) 
                         >> 0x0fU));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack 
                = (0x0000007fU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data) 
                                  >> 8U));
        } else if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact 
                = ((0x000000ffU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data) 
                                   >> 8U)) == (0x000000ffU 
                                               & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data) 
                         >> 7U));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack 
                = (0x0000007fU & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data));
        }
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid = 0U;
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take) {
        if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k)) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact 
                = (1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data) 
                            >> 7U)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data) 
                         >> 0x0fU));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack 
                = (0x0000007fU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data) 
                                  >> 8U));
        } else if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k)) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact 
                = ((0x000000ffU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data) 
                                   >> 8U)) == (0x000000ffU 
                                               & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data) 
                         >> 7U));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack 
                = (0x0000007fU & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data));
        }
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid = 0U;
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take) {
        if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact 
                = (1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data) 
                            >> 7U)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data) 
                         >> 0x0fU));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack 
                = (0x0000007fU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data) 
                                  >> 8U));
        } else if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact 
                = ((0x000000ffU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data) 
                                   >> 8U)) == (0x000000ffU 
                                               & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data) 
                         >> 7U));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack 
                = (0x0000007fU & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data));
        }
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid = 0U;
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take) {
        if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k)) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact 
                = (1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data) 
                            >> 7U)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data) 
                         >> 0x0fU));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack 
                = (0x0000007fU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data) 
                                  >> 8U));
        } else if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k)) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact 
                = ((0x000000ffU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data) 
                                   >> 8U)) == (0x000000ffU 
                                               & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data) 
                         >> 7U));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack 
                = (0x0000007fU & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data));
        }
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid = 0U;
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take) {
        if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact 
                = (1U & (~ ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data) 
                            >> 7U)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data) 
                         >> 0x0fU));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack 
                = (0x0000007fU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data) 
                                  >> 8U));
        } else if (((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact 
                = ((0x000000ffU & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data) 
                                   >> 8U)) == (0x000000ffU 
                                               & (~ (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff 
                = (1U & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data) 
                         >> 7U));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack 
                = (0x0000007fU & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data));
        }
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take) 
         & (3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)))) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start 
            = ((0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data))
                ? 1U : ((0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data))
                         ? 2U : 0U));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take) 
         & (3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)))) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start 
            = ((0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data))
                ? 1U : ((0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data))
                         ? 2U : 0U));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take) 
         & (3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)))) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start 
            = ((0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data))
                ? 1U : ((0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data))
                         ? 2U : 0U));
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__12(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__12\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray;
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_source;
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__target;
}

void Vtb_link_queue___024root___act_sequent__TOP__13(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__13\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first 
        = vlSelfRef.tb_link_queue__DOT__seg_first;
    vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data 
        = vlSelfRef.tb_link_queue__DOT__seg_data;
}

void Vtb_link_queue___024root___act_comb__TOP__2(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_comb__TOP__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
           & (0x0104U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
}

void Vtb_link_queue___024root___act_sequent__TOP__14(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__14\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma;
}

void Vtb_link_queue___024root___act_sequent__TOP__15(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__15\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source = 0x0fU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_target = 9U;
    } else {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray 
            = vlSelfRef.tb_link_queue__DOT__respray_ready;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_respray_next)
                ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__source_choice)
                : 0x0fU);
        if (vlSelfRef.tb_link_queue__DOT__spray__DOT__start) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target 
                = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_target 
                = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target;
        }
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__16(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__16\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__0__id;
    __Vfunc_tb_link_queue__DOT__cell_word__0__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__0__word;
    __Vfunc_tb_link_queue__DOT__cell_word__0__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__0__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__0__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__1__id;
    __Vfunc_tb_link_queue__DOT__cell_word__1__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__1__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__1__mix = 0;
    // Body
    if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__word_index = 0xffffffffU;
    } else if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__word_index) 
                & VL_GTS_III(32, 7U, vlSelfRef.tb_link_queue__DOT__word_index))) {
        __Vfunc_tb_link_queue__DOT__cell_word__0__word 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__word_index);
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 1U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 0U;
        __Vfunc_tb_link_queue__DOT__cell_word__0__id 
            = (vlSelfRef.tb_link_queue__DOT__next_id 
               - (IData)(1U));
        __Vfunc_tb_link_queue__DOT__cell_word__0__mix 
            = (((IData)(0x9e3779b1U) * __Vfunc_tb_link_queue__DOT__cell_word__0__id) 
               + ((IData)(0x00009e37U) * __Vfunc_tb_link_queue__DOT__cell_word__0__word));
        __Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout 
            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__0__id)) 
                << 0x00000020U) | (QData)((IData)((
                                                   (__Vfunc_tb_link_queue__DOT__cell_word__0__word 
                                                    << 0x00000018U) 
                                                   | (0x00ffffffU 
                                                      & __Vfunc_tb_link_queue__DOT__cell_word__0__mix)))));
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data 
            = __Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout;
        vlSelfRef.__Vdly__tb_link_queue__DOT__word_index 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__word_index);
    } else {
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__word_index = 0xffffffffU;
        if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__gap_left)) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__gap_left 
                = (vlSelfRef.tb_link_queue__DOT__gap_left 
                   - (IData)(1U));
        } else if (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new) 
                    & VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__next_id, vlSelfRef.tb_link_queue__DOT__cells_to_send))) {
            __Vfunc_tb_link_queue__DOT__cell_word__1__id 
                = vlSelfRef.tb_link_queue__DOT__next_id;
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 1U;
            __Vfunc_tb_link_queue__DOT__cell_word__1__mix 
                = ((IData)(0x9e3779b1U) * __Vfunc_tb_link_queue__DOT__cell_word__1__id);
            vlSelfRef.__Vdly__tb_link_queue__DOT__word_index = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__gap_left 
                = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__source_gap)
                    ? VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), 
                                    ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__source_gap))
                    : 0U);
            __Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout 
                = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__1__id)) 
                    << 0x00000020U) | (QData)((IData)(
                                                      (0x00ffffffU 
                                                       & __Vfunc_tb_link_queue__DOT__cell_word__1__mix))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data 
                = __Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout;
            vlSelfRef.__Vdly__tb_link_queue__DOT__next_id 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__next_id);
            vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id = 0xffffffffU;
        }
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__17(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__17\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k)) 
               & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k)) 
               & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)) 
               & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)) 
               & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k)) 
               & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k)) 
               & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)) 
               & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)) 
               & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k)) 
               & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k)) 
               & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)) 
               & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)) 
               & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data)));
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__18(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__18\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready 
        = vlSelfRef.tb_link_queue__DOT__respray_ready;
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target;
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_new 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new;
}

void Vtb_link_queue___024root___act_sequent__TOP__19(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__19\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target = 0U;
    } else {
        vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_respray_next)
                ? (0x000003ffU & ((IData)(1U) << (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__source_choice)))
                : 0U);
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_target;
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_new 
        = ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
           && ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon) 
               & ((~ (0U != (IData)(vlSelfRef.__VdfgRegularize_he50b618e_0_0))) 
                  & (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible)))));
}

void Vtb_link_queue___024root___act_sequent__TOP__20(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__20\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_target 
        = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_target;
}

void Vtb_link_queue___024root___act_comb__TOP__3(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_comb__TOP__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__merge_hold = 0U;
    if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__merge_word) 
         & (~ (IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset)))) {
        vlSelfRef.tb_link_queue__DOT____Vlvbound_h5420fcbe__0 = 1U;
        if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) {
            vlSelfRef.tb_link_queue__DOT__merge_hold 
                = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__merge_hold)) 
                   | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_h5420fcbe__0) 
                            << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))));
        }
    }
    vlSelfRef.tb_link_queue__DOT__near_merge_hold = 0U;
    if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__near_merge_word) 
         & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset)))) {
        vlSelfRef.tb_link_queue__DOT____Vlvbound_hd2bac5eb__0 = 1U;
        if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) {
            vlSelfRef.tb_link_queue__DOT__near_merge_hold 
                = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) 
                    & (IData)(vlSelfRef.tb_link_queue__DOT__near_merge_hold)) 
                   | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_hd2bac5eb__0) 
                            << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))));
        }
    }
}

void Vtb_link_queue___024root___act_sequent__TOP__21(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__21\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_target 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset)
            ? 0U : (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__target_choice));
}

void Vtb_link_queue___024root___act_sequent__TOP__22(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__22\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid;
}

void Vtb_link_queue___024root___act_sequent__TOP__23(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__23\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__Vfuncout.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__Vfuncout.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__Vfuncout.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__Vfuncout.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair.__PVT__error = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__rate;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__rate = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__count;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__count = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__Vfuncout.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__Vfuncout.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__Vfuncout.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__Vfuncout.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair.__PVT__error = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__rate;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__rate = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__count;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__count = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__Vfuncout.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__Vfuncout.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__Vfuncout.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__Vfuncout.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair.__PVT__error = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__rate;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__rate = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__count;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__count = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__Vfuncout.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__Vfuncout.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__Vfuncout.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__Vfuncout.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair.__PVT__error = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__rate;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__rate = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__count;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__count = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__Vfuncout.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__Vfuncout.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__Vfuncout.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__Vfuncout.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair.__PVT__error = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__rate;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__rate = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__count;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__count = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__Vfuncout;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__Vfuncout.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__Vfuncout.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__Vfuncout.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__Vfuncout.__PVT__error = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair.__PVT__error = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__rate;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__rate = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__count;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__count = 0;
    Vtb_link_queue_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__pair_t__struct__0 __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result.__PVT__due = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result.__PVT__data = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result.__PVT__k = 0;
    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result.__PVT__error = 0;
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now 
        = (1ULL + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now);
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase 
        = VL_MODDIVS_III(32, ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase), (IData)(5U));
    if ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__0__KET____DOT__channel__line_good)))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.clear();
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.clear();
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)) 
               & (0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k)) 
               & (0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data)));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take) 
         & (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__0__KET____DOT__channel__line_good))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now 
               + VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__line_delay));
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = 0U;
        if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__damage_time_forward))) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
                = ((0xfff7U & vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                    .__PVT__data) | (8U & ((~ (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                                               .__PVT__data 
                                               >> 3U)) 
                                           << 3U)));
            vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_forward 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_forward);
        }
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.push_back(
                                                                                ([&]() {
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__count 
                        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted;
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__rate 
                        = vlSelfRef.tb_link_queue__DOT__corrupt_forward;
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair 
                        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair;
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair;
                    if (((VL_LTS_III(32, 0U, __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__rate) 
                          & (0U == __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair
                             .__PVT__k)) & (0U == VL_MODDIV_III(32, (IData)(
                                                                            VL_RANDOM_I()), __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__rate)))) {
                        __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__count 
                            = ((IData)(1U) + __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__count);
                        if ((0U == (3U & VL_RANDOM_I()))) {
                            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result
                                                                                .__PVT__error = 1U;
                        } else {
                            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result
                                                                                .__PVT__data 
                                = (0x0000ffffU & (__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__pair
                                                  .__PVT__data 
                                                  ^ 
                                                  VL_SHIFTL_III(16,16,32, (IData)(1U), 
                                                                (0x0000000fU 
                                                                 & VL_RANDOM_I()))));
                        }
                    }
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__Vfuncout 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__result;
                    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__count;
                }(), __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1021__Vfuncout));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take) 
         & (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__0__KET____DOT__channel__line_good))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now 
               + VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__line_delay));
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = 0U;
        if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__damage_time_reverse))) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
                = ((0xefffU & vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                    .__PVT__data) | (0x00001000U & 
                                     ((~ (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                                          .__PVT__data 
                                          >> 0x0cU)) 
                                      << 0x0000000cU)));
            vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_reverse 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_reverse);
        }
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.push_back(
                                                                                ([&]() {
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__count 
                        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted;
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__rate 
                        = vlSelfRef.tb_link_queue__DOT__corrupt_reverse;
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair 
                        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair;
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair;
                    if (((VL_LTS_III(32, 0U, __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__rate) 
                          & (0U == __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair
                             .__PVT__k)) & (0U == VL_MODDIV_III(32, (IData)(
                                                                            VL_RANDOM_I()), __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__rate)))) {
                        __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__count 
                            = ((IData)(1U) + __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__count);
                        if ((0U == (3U & VL_RANDOM_I()))) {
                            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result
                                                                                .__PVT__error = 1U;
                        } else {
                            __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result
                                                                                .__PVT__data 
                                = (0x0000ffffU & (__Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__pair
                                                  .__PVT__data 
                                                  ^ 
                                                  VL_SHIFTL_III(16,16,32, (IData)(1U), 
                                                                (0x0000000fU 
                                                                 & VL_RANDOM_I()))));
                        }
                    }
                    __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__Vfuncout 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__result;
                    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__count;
                }(), __Vfunc_tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__damage__1022__Vfuncout));
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up) 
           & ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase) 
              | (2U == vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase)));
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid = 0U;
    if ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.size()) 
         & VL_LTES_IQQ(64, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.at(0U)
                       .__PVT__due, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__forward_line.pop_front();
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__error;
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up) 
           & ((1U == vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase) 
              | (3U == vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase)));
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid = 0U;
    if ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.size()) 
         & VL_LTES_IQQ(64, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.at(0U)
                       .__PVT__due, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__reverse_line.pop_front();
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__error;
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now 
        = (1ULL + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now);
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase 
        = VL_MODDIVS_III(32, ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase), (IData)(5U));
    if ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__1__KET____DOT__channel__line_good)))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.clear();
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.clear();
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)) 
               & (0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k)) 
               & (0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data)));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take) 
         & (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__1__KET____DOT__channel__line_good))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now 
               + VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__line_delay));
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = 0U;
        if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm) 
             & ((IData)(vlSelfRef.tb_link_queue__DOT__damage_time_forward) 
                >> 1U))) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
                = ((0xfff7U & vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                    .__PVT__data) | (8U & ((~ (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                                               .__PVT__data 
                                               >> 3U)) 
                                           << 3U)));
            vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_forward 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_forward);
        }
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.push_back(
                                                                                ([&]() {
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__count 
                        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted;
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__rate 
                        = vlSelfRef.tb_link_queue__DOT__corrupt_forward;
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair 
                        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair;
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair;
                    if (((VL_LTS_III(32, 0U, __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__rate) 
                          & (0U == __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair
                             .__PVT__k)) & (0U == VL_MODDIV_III(32, (IData)(
                                                                            VL_RANDOM_I()), __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__rate)))) {
                        __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__count 
                            = ((IData)(1U) + __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__count);
                        if ((0U == (3U & VL_RANDOM_I()))) {
                            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result
                                                                                .__PVT__error = 1U;
                        } else {
                            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result
                                                                                .__PVT__data 
                                = (0x0000ffffU & (__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__pair
                                                  .__PVT__data 
                                                  ^ 
                                                  VL_SHIFTL_III(16,16,32, (IData)(1U), 
                                                                (0x0000000fU 
                                                                 & VL_RANDOM_I()))));
                        }
                    }
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__Vfuncout 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__result;
                    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__count;
                }(), __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1023__Vfuncout));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take) 
         & (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__1__KET____DOT__channel__line_good))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now 
               + VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__line_delay));
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = 0U;
        if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm) 
             & ((IData)(vlSelfRef.tb_link_queue__DOT__damage_time_reverse) 
                >> 1U))) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
                = ((0xefffU & vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                    .__PVT__data) | (0x00001000U & 
                                     ((~ (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                                          .__PVT__data 
                                          >> 0x0cU)) 
                                      << 0x0000000cU)));
            vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_reverse 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_reverse);
        }
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.push_back(
                                                                                ([&]() {
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__count 
                        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted;
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__rate 
                        = vlSelfRef.tb_link_queue__DOT__corrupt_reverse;
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair 
                        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair;
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair;
                    if (((VL_LTS_III(32, 0U, __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__rate) 
                          & (0U == __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair
                             .__PVT__k)) & (0U == VL_MODDIV_III(32, (IData)(
                                                                            VL_RANDOM_I()), __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__rate)))) {
                        __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__count 
                            = ((IData)(1U) + __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__count);
                        if ((0U == (3U & VL_RANDOM_I()))) {
                            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result
                                                                                .__PVT__error = 1U;
                        } else {
                            __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result
                                                                                .__PVT__data 
                                = (0x0000ffffU & (__Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__pair
                                                  .__PVT__data 
                                                  ^ 
                                                  VL_SHIFTL_III(16,16,32, (IData)(1U), 
                                                                (0x0000000fU 
                                                                 & VL_RANDOM_I()))));
                        }
                    }
                    __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__Vfuncout 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__result;
                    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__count;
                }(), __Vfunc_tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__damage__1024__Vfuncout));
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up) 
           & ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase) 
              | (2U == vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase)));
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid = 0U;
    if ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.size()) 
         & VL_LTES_IQQ(64, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.at(0U)
                       .__PVT__due, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__forward_line.pop_front();
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__error;
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up) 
           & ((1U == vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase) 
              | (3U == vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase)));
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid = 0U;
    if ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.size()) 
         & VL_LTES_IQQ(64, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.at(0U)
                       .__PVT__due, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__reverse_line.pop_front();
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__error;
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now 
        = (1ULL + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now);
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase 
        = VL_MODDIVS_III(32, ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase), (IData)(5U));
    if ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__2__KET____DOT__channel__line_good)))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.clear();
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.clear();
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)) 
               & (0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data)));
    }
    if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm 
            = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k)) 
               & (0xf7f7U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data)));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take) 
         & (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__2__KET____DOT__channel__line_good))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now 
               + VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__line_delay));
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = 0U;
        if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm) 
             & ((IData)(vlSelfRef.tb_link_queue__DOT__damage_time_forward) 
                >> 2U))) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
                = ((0xfff7U & vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                    .__PVT__data) | (8U & ((~ (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                                               .__PVT__data 
                                               >> 3U)) 
                                           << 3U)));
            vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_forward 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_forward);
        }
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.push_back(
                                                                                ([&]() {
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__count 
                        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted;
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__rate 
                        = vlSelfRef.tb_link_queue__DOT__corrupt_forward;
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair 
                        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair;
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair;
                    if (((VL_LTS_III(32, 0U, __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__rate) 
                          & (0U == __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair
                             .__PVT__k)) & (0U == VL_MODDIV_III(32, (IData)(
                                                                            VL_RANDOM_I()), __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__rate)))) {
                        __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__count 
                            = ((IData)(1U) + __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__count);
                        if ((0U == (3U & VL_RANDOM_I()))) {
                            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result
                                                                                .__PVT__error = 1U;
                        } else {
                            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result
                                                                                .__PVT__data 
                                = (0x0000ffffU & (__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__pair
                                                  .__PVT__data 
                                                  ^ 
                                                  VL_SHIFTL_III(16,16,32, (IData)(1U), 
                                                                (0x0000000fU 
                                                                 & VL_RANDOM_I()))));
                        }
                    }
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__Vfuncout 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__result;
                    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__count;
                }(), __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1025__Vfuncout));
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take) 
         & (IData)(vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__2__KET____DOT__channel__line_good))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__due 
            = (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now 
               + VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__line_delay));
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__k 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__error = 0U;
        if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm) 
             & ((IData)(vlSelfRef.tb_link_queue__DOT__damage_time_reverse) 
                >> 2U))) {
            vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair.__PVT__data 
                = ((0xefffU & vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                    .__PVT__data) | (0x00001000U & 
                                     ((~ (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
                                          .__PVT__data 
                                          >> 0x0cU)) 
                                      << 0x0000000cU)));
            vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_reverse 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_reverse);
        }
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.push_back(
                                                                                ([&]() {
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__count 
                        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted;
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__rate 
                        = vlSelfRef.tb_link_queue__DOT__corrupt_reverse;
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair 
                        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair;
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair;
                    if (((VL_LTS_III(32, 0U, __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__rate) 
                          & (0U == __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair
                             .__PVT__k)) & (0U == VL_MODDIV_III(32, (IData)(
                                                                            VL_RANDOM_I()), __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__rate)))) {
                        __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__count 
                            = ((IData)(1U) + __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__count);
                        if ((0U == (3U & VL_RANDOM_I()))) {
                            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result
                                                                                .__PVT__error = 1U;
                        } else {
                            __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result
                                                                                .__PVT__data 
                                = (0x0000ffffU & (__Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__pair
                                                  .__PVT__data 
                                                  ^ 
                                                  VL_SHIFTL_III(16,16,32, (IData)(1U), 
                                                                (0x0000000fU 
                                                                 & VL_RANDOM_I()))));
                        }
                    }
                    __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__Vfuncout 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__result;
                    vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted 
                        = __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__count;
                }(), __Vfunc_tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__damage__1026__Vfuncout));
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up) 
           & ((0U == vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase) 
              | (2U == vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase)));
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid = 0U;
    if ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.size()) 
         & VL_LTES_IQQ(64, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.at(0U)
                       .__PVT__due, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__forward_line.pop_front();
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__error;
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up) 
           & ((1U == vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase) 
              | (3U == vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase)));
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid = 0U;
    if ((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.size()) 
         & VL_LTES_IQQ(64, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.at(0U)
                       .__PVT__due, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now))) {
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__reverse_line.pop_front();
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__unnamedblk1__DOT__pair
            .__PVT__error;
    }
    vlSelfRef.tb_link_queue__DOT__corrupted[0U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__corrupted;
    vlSelfRef.tb_link_queue__DOT__time_damaged[0U][0U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_forward;
    vlSelfRef.tb_link_queue__DOT__time_damaged[1U][0U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__channel__time_damaged_reverse;
    vlSelfRef.tb_link_queue__DOT__corrupted[1U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__corrupted;
    vlSelfRef.tb_link_queue__DOT__time_damaged[0U][1U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_forward;
    vlSelfRef.tb_link_queue__DOT__time_damaged[1U][1U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__channel__time_damaged_reverse;
    vlSelfRef.tb_link_queue__DOT__corrupted[2U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__corrupted;
    vlSelfRef.tb_link_queue__DOT__time_damaged[0U][2U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_forward;
    vlSelfRef.tb_link_queue__DOT__time_damaged[1U][2U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__channel__time_damaged_reverse;
}

void Vtb_link_queue___024root___act_sequent__TOP__24(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__24\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up;
}

void Vtb_link_queue___024root___act_sequent__TOP__25(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__25\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__0__KET____DOT__channel__line_good) {
        if (VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for, 
                       ((IData)(0x00000191U) + vlSelfRef.tb_link_queue__DOT__up_skew))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for);
        }
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up 
            = (1U & VL_LTES_III(32, 0x00000190U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up 
            = (1U & VL_GTES_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for, 
                                ((IData)(0x00000190U) 
                                 + vlSelfRef.tb_link_queue__DOT__up_skew)));
    } else {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up = 0U;
    }
    if (vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__1__KET____DOT__channel__line_good) {
        if (VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for, 
                       ((IData)(0x00000191U) + vlSelfRef.tb_link_queue__DOT__up_skew))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for);
        }
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up 
            = (1U & VL_LTES_III(32, 0x00000190U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up 
            = (1U & VL_GTES_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for, 
                                ((IData)(0x00000190U) 
                                 + vlSelfRef.tb_link_queue__DOT__up_skew)));
    } else {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up = 0U;
    }
    if (vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__2__KET____DOT__channel__line_good) {
        if (VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for, 
                       ((IData)(0x00000191U) + vlSelfRef.tb_link_queue__DOT__up_skew))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for);
        }
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up 
            = (1U & VL_LTES_III(32, 0x00000190U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up 
            = (1U & VL_GTES_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for, 
                                ((IData)(0x00000190U) 
                                 + vlSelfRef.tb_link_queue__DOT__up_skew)));
    } else {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up = 0U;
    }
}

void Vtb_link_queue___024root___act_comb__TOP__4(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_comb__TOP__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
}

void Vtb_link_queue___024root___act_sequent__TOP__0(Vtb_link_queue___024root* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue___024root___act_sequent__TOP__3(Vtb_link_queue___024root* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__3(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__3(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__3(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__3(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__3(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__3(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__4(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__4(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__4(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__4(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__4(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__4(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__2(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__2(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__2(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__5(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__5(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__5(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__5(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__5(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__5(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__3(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__3(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__3(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__3(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__3(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__3(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__6(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__6(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__9(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__9(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__9(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__9(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__10(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__10(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__11(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__11(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__11(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__11(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__11(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__11(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__7(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__7(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__7(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__7(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__7(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__7(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__12(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__13(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__12(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__13(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__15(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__15(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__15(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__16(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__16(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__16(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__15(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__16(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__10(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__10(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__10(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__10(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__10(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__10(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__18(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__19(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__20(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__21(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__22(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__22(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__22(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__20(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__20(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__20(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__21(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__21(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__21(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__23(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__23(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__23(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__25(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__23(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__27(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__27(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__27(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__25(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__25(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__25(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__16(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__16(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__16(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__16(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__16(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__16(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__30(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__30(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__30(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__28(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__28(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__28(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__19(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__19(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__19(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__19(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__19(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__19(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__31(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__29(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__20(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__20(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__20(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__20(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__20(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__20(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__33(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__31(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__22(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__22(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__22(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__22(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__22(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__22(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__24(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__24(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__24(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__24(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__24(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__24(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__28(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__28(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__28(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__28(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__28(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__28(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__32(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__32(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__32(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__32(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__32(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__32(Vtb_link_queue_link_framer* vlSelf);

void Vtb_link_queue___024root___eval_act(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_act\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    QData/*63:0*/ __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout;
    __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout = 0;
    IData/*31:0*/ __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__id;
    __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__id = 0;
    IData/*31:0*/ __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__word;
    __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__word = 0;
    IData/*31:0*/ __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__mix;
    __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__mix = 0;
    QData/*63:0*/ __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout;
    __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout = 0;
    IData/*31:0*/ __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__id;
    __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__id = 0;
    IData/*31:0*/ __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__mix;
    __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__mix = 0;
    // Body
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue___024root___act_sequent__TOP__0(vlSelf);
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((9ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count;
        vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word 
            = vlSelfRef.tb_link_queue__DOT__near_merge_word;
        vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_wait 
            = vlSelfRef.tb_link_queue__DOT__near_merge_wait;
        vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_link 
            = vlSelfRef.tb_link_queue__DOT__near_merge_link;
        vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word 
            = vlSelfRef.tb_link_queue__DOT__merge_word;
        vlSelfRef.__Vdly__tb_link_queue__DOT__merge_wait 
            = vlSelfRef.tb_link_queue__DOT__merge_wait;
        vlSelfRef.__Vdly__tb_link_queue__DOT__merge_link 
            = vlSelfRef.tb_link_queue__DOT__merge_link;
        vlSelfRef.__Vdly__tb_link_queue__DOT__word_index 
            = vlSelfRef.tb_link_queue__DOT__word_index;
        vlSelfRef.__Vdly__tb_link_queue__DOT__gap_left 
            = vlSelfRef.tb_link_queue__DOT__gap_left;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait;
        vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v0 = 0U;
        vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v1 = 0U;
        vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v2 = 0U;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait;
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid 
            = vlSelfRef.tb_link_queue__DOT__seg_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first;
        vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_read_data 
            = vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_read_data;
    }
    if ((5ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining;
        vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_done 
            = vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_new 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_new;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_target 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__last_target;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__source_path 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__source_path;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_source 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__last_source;
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if (((0x0000000000000fffULL & vlSelfRef.__VactTriggered[1U]) 
         | (3ULL & vlSelfRef.__VactTriggered[0U]))) {
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        vlSelfRef.__VdfgRegularize_h6e95ff9d_0_0 = 
            ((IData)(vlSelfRef.tb_link_queue__DOT__core_snapshot) 
             & (IData)(vlSelfRef.tb_link_queue__DOT__core_snapshot_clear));
        vlSelfRef.__VdfgRegularize_h6e95ff9d_0_93 = 
            (8U | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT__link_reg_address) 
                         - (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__link_reg_address) 
                                  >> 2U)))));
        vlSelfRef.tb_link_queue__DOT__merge_ready = 0U;
        if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__merge_word) 
             & (~ (IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset)))) {
            vlSelfRef.tb_link_queue__DOT____Vlvbound_hd6bb3bcc__0 = 1U;
            if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) {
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
            vlSelfRef.tb_link_queue__DOT____Vlvbound_ha5fff67d__0 = 1U;
            if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) {
                vlSelfRef.tb_link_queue__DOT__near_merge_ready 
                    = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) 
                        & (IData)(vlSelfRef.tb_link_queue__DOT__near_merge_ready)) 
                       | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_ha5fff67d__0) 
                                << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))));
            }
        }
    }
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue___024root___act_sequent__TOP__3(vlSelf);
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue___024root___act_sequent__TOP__4(vlSelf);
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((9ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[0U])) {
        if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__source_path = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_source = 9U;
        } else if (vlSelfRef.tb_link_queue__DOT__spray__DOT__start) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining = 7U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__source_path 
                = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray;
            if ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray))) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_source 
                    = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_source;
            }
        } else if ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining 
                = (7U & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining) 
                         - (IData)(1U)));
        }
        vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_done 
            = ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
               && (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable) 
                    | (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray)) 
                   | (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_sprayed)));
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_new 
            = ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
               && (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__3((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__cell_first 
            = vlSelfRef.tb_link_queue__DOT__cell_first;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__cell_data 
            = vlSelfRef.tb_link_queue__DOT__cell_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid;
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__link_enable;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_source;
        vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid 
            = vlSelfRef.tb_link_queue__DOT__cell_valid;
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((9ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__4((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error;
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__5((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if (((0x0000000000000fffULL & vlSelfRef.__VactTriggered[1U]) 
         | (3ULL & vlSelfRef.__VactTriggered[0U]))) {
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
               & (0x0115U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
        vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_sprayed 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
               & (0x0116U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue___024root___act_sequent__TOP__9(vlSelf);
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[0U])) {
        if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable = 0x03ffU;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source = 0x0fU;
            vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid = 0U;
        } else {
            if (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable) 
                 & (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_write))) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable 
                    = (0x000003ffU & vlSelfRef.tb_link_queue__DOT__core_reg_write_data);
            }
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source 
                = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_source;
            vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid 
                = (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start) 
                    | (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining)))
                    ? (0x000003ffU & ((IData)(1U) << 
                                      ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))
                                        ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__target)
                                        : (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target))))
                    : 0U);
        }
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((9ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__6((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue___024root___act_sequent__TOP__11(vlSelf);
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__7((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_source;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__target;
    }
    if ((1ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first 
            = vlSelfRef.tb_link_queue__DOT__seg_first;
        vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data 
            = vlSelfRef.tb_link_queue__DOT__seg_data;
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((9ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if (((0x0000000000000fffULL & vlSelfRef.__VactTriggered[1U]) 
         | (3ULL & vlSelfRef.__VactTriggered[0U]))) {
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__core_reg_valid) 
               & (0x0104U == (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_address)));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__8((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma;
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__9((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source = 0x0fU;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_target = 9U;
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray 
                = vlSelfRef.tb_link_queue__DOT__respray_ready;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source 
                = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_respray_next)
                    ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__source_choice)
                    : 0x0fU);
            if (vlSelfRef.tb_link_queue__DOT__spray__DOT__start) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target 
                    = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target;
                vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_target 
                    = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target;
            }
        }
    }
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__word_index = 0xffffffffU;
        } else if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__word_index) 
                    & VL_GTS_III(32, 7U, vlSelfRef.tb_link_queue__DOT__word_index))) {
            __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__word 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__word_index);
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 1U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 0U;
            __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__id 
                = (vlSelfRef.tb_link_queue__DOT__next_id 
                   - (IData)(1U));
            __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__mix 
                = (((IData)(0x9e3779b1U) * __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__id) 
                   + ((IData)(0x00009e37U) * __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__word));
            __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout 
                = (((QData)((IData)(__Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__id)) 
                    << 0x00000020U) | (QData)((IData)(
                                                      ((__Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__word 
                                                        << 0x00000018U) 
                                                       | (0x00ffffffU 
                                                          & __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__mix)))));
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data 
                = __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__0__Vfuncout;
            vlSelfRef.__Vdly__tb_link_queue__DOT__word_index 
                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__word_index);
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__word_index = 0xffffffffU;
            if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__gap_left)) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__gap_left 
                    = (vlSelfRef.tb_link_queue__DOT__gap_left 
                       - (IData)(1U));
            } else if (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new) 
                        & VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__next_id, vlSelfRef.tb_link_queue__DOT__cells_to_send))) {
                __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__id 
                    = vlSelfRef.tb_link_queue__DOT__next_id;
                vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid = 1U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first = 1U;
                __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__mix 
                    = ((IData)(0x9e3779b1U) * __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__id);
                vlSelfRef.__Vdly__tb_link_queue__DOT__word_index = 0U;
                vlSelfRef.__Vdly__tb_link_queue__DOT__gap_left 
                    = (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__source_gap)
                        ? VL_MODDIV_III(32, (IData)(
                                                    VL_RANDOM_I()), 
                                        ((IData)(1U) 
                                         + vlSelfRef.tb_link_queue__DOT__source_gap))
                        : 0U);
                __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout 
                    = (((QData)((IData)(__Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__id)) 
                        << 0x00000020U) | (QData)((IData)(
                                                          (0x00ffffffU 
                                                           & __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__mix))));
                vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data 
                    = __Vinline__act_sequent__TOP__16___Vfunc_tb_link_queue__DOT__cell_word__1__Vfuncout;
                vlSelfRef.__Vdly__tb_link_queue__DOT__next_id 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__next_id);
                vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id = 0xffffffffU;
            }
        }
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((9ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__10((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k)) 
                   & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_k)) 
                   & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.tx_pair_data)));
        }
        if (vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)) 
                   & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_k)) 
                   & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.tx_pair_data)));
        }
        if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k)) 
                   & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_k)) 
                   & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.tx_pair_data)));
        }
        if (vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)) 
                   & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_k)) 
                   & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.tx_pair_data)));
        }
        if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k)) 
                   & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_k)) 
                   & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.tx_pair_data)));
        }
        if (vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)) 
                   & (0xfbfbU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data)));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma 
                = ((3U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_k)) 
                   & (0xbcbcU == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.tx_pair_data)));
        }
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__11((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready 
            = vlSelfRef.tb_link_queue__DOT__respray_ready;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target;
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_new 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new;
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__12((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__13((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[0U])) {
        if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target = 0U;
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready 
                = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_respray_next)
                    ? (0x000003ffU & ((IData)(1U) << (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__source_choice)))
                    : 0U);
            vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target 
                = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_target;
        }
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_new 
            = ((1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
               && ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon) 
                   & ((~ (0U != (IData)(vlSelfRef.__VdfgRegularize_he50b618e_0_0))) 
                      & (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible)))));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__14((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_target 
            = vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_target;
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__15((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if (((0x0000000000000fffULL & vlSelfRef.__VactTriggered[1U]) 
         | (3ULL & vlSelfRef.__VactTriggered[0U]))) {
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        vlSelfRef.tb_link_queue__DOT__merge_hold = 0U;
        if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__merge_word) 
             & (~ (IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset)))) {
            vlSelfRef.tb_link_queue__DOT____Vlvbound_h5420fcbe__0 = 1U;
            if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) {
                vlSelfRef.tb_link_queue__DOT__merge_hold 
                    = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))) 
                        & (IData)(vlSelfRef.tb_link_queue__DOT__merge_hold)) 
                       | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_h5420fcbe__0) 
                                << (3U & vlSelfRef.tb_link_queue__DOT__merge_link))));
            }
        }
        vlSelfRef.tb_link_queue__DOT__near_merge_hold = 0U;
        if ((VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__near_merge_word) 
             & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset)))) {
            vlSelfRef.tb_link_queue__DOT____Vlvbound_hd2bac5eb__0 = 1U;
            if ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) {
                vlSelfRef.tb_link_queue__DOT__near_merge_hold 
                    = (((~ ((IData)(1U) << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))) 
                        & (IData)(vlSelfRef.tb_link_queue__DOT__near_merge_hold)) 
                       | (7U & ((IData)(vlSelfRef.tb_link_queue__DOT____Vlvbound_hd2bac5eb__0) 
                                << (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))));
            }
        }
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((5ULL & vlSelfRef.__VactTriggered[0U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_target 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset)
                ? 0U : (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__target_choice));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__16((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__17((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__18((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__19((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__20((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid;
    }
    if ((1ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue___024root___act_sequent__TOP__23(vlSelf);
    }
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__33((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__33((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__33((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__21((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__22((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__34((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__23((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__35((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__24((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__25((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__26((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__27((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__28((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__29((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up;
        vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up 
            = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up;
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__30((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        if (vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__0__KET____DOT__channel__line_good) {
            if (VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for, 
                           ((IData)(0x00000191U) + vlSelfRef.tb_link_queue__DOT__up_skew))) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for);
            }
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up 
                = (1U & VL_LTES_III(32, 0x00000190U, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up 
                = (1U & VL_GTES_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for, 
                                    ((IData)(0x00000190U) 
                                     + vlSelfRef.tb_link_queue__DOT__up_skew)));
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up = 0U;
        }
        if (vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__1__KET____DOT__channel__line_good) {
            if (VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for, 
                           ((IData)(0x00000191U) + vlSelfRef.tb_link_queue__DOT__up_skew))) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for);
            }
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up 
                = (1U & VL_LTES_III(32, 0x00000190U, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up 
                = (1U & VL_GTES_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for, 
                                    ((IData)(0x00000190U) 
                                     + vlSelfRef.tb_link_queue__DOT__up_skew)));
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up = 0U;
        }
        if (vlSelfRef.tb_link_queue__DOT____Vcellinp__link__BRA__2__KET____DOT__channel__line_good) {
            if (VL_LTS_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for, 
                           ((IData)(0x00000191U) + vlSelfRef.tb_link_queue__DOT__up_skew))) {
                vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for);
            }
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up 
                = (1U & VL_LTES_III(32, 0x00000190U, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for));
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up 
                = (1U & VL_GTES_III(32, vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for, 
                                    ((IData)(0x00000190U) 
                                     + vlSelfRef.tb_link_queue__DOT__up_skew)));
        } else {
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up = 0U;
            vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up = 0U;
        }
    }
    if ((2ULL & vlSelfRef.__VactTriggered[2U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__31((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if (((0x0000000000000fffULL & vlSelfRef.__VactTriggered[1U]) 
         | (3ULL & vlSelfRef.__VactTriggered[0U]))) {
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
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___act_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__32((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
}

void Vtb_link_queue___024root___nba_sequent__TOP__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_sequent__TOP__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__word_index = vlSelfRef.__Vdly__tb_link_queue__DOT__word_index;
    vlSelfRef.tb_link_queue__DOT__seg_data = vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data;
    vlSelfRef.tb_link_queue__DOT__gap_left = vlSelfRef.__Vdly__tb_link_queue__DOT__gap_left;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data;
    vlSelfRef.tb_link_queue__DOT__merge_wait = vlSelfRef.__Vdly__tb_link_queue__DOT__merge_wait;
    vlSelfRef.tb_link_queue__DOT__near_merge_wait = vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_wait;
    vlSelfRef.tb_link_queue__DOT__cell_data = vlSelfRef.__Vdly__tb_link_queue__DOT__cell_data;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count;
    vlSelfRef.tb_link_queue__DOT__next_id = ((vlSelfRef.__Vdly__tb_link_queue__DOT__next_id 
                                              & vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id) 
                                             | (vlSelfRef.tb_link_queue__DOT__next_id 
                                                & (~ vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id)));
    vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first;
    if (vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v0) {
        vlSelfRef.tb_link_queue__DOT__reverse_made[0U] 
            = vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v0;
    }
    if (vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v1) {
        vlSelfRef.tb_link_queue__DOT__reverse_made[1U] 
            = vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v1;
    }
    if (vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v2) {
        vlSelfRef.tb_link_queue__DOT__reverse_made[2U] 
            = vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v2;
    }
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid;
    vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_read_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_read_data;
    vlSelfRef.tb_link_queue__DOT__cell_first = vlSelfRef.__Vdly__tb_link_queue__DOT__cell_first;
    vlSelfRef.tb_link_queue__DOT__seg_valid = vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid;
    vlSelfRef.tb_link_queue__DOT__seg_first = vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first;
    vlSelfRef.tb_link_queue__DOT__merge_word = vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word;
    vlSelfRef.tb_link_queue__DOT__merge_link = vlSelfRef.__Vdly__tb_link_queue__DOT__merge_link;
    vlSelfRef.tb_link_queue__DOT__near_merge_word = vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word;
    vlSelfRef.tb_link_queue__DOT__near_merge_link = vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_link;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_read_data;
}

void Vtb_link_queue___024root___nba_sequent__TOP__1(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_sequent__TOP__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__near_merge_data[0U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_read_data;
    if ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state))) {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_level 
            = (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid)));
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid;
    } else {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_level = 0U;
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__merge_data[0U] = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_read_data;
    if ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state))) {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_level 
            = (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid)));
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid;
    } else {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_level = 0U;
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__near_merge_data[1U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_read_data;
    if ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state))) {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_level 
            = (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid)));
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid;
    } else {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_level = 0U;
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__merge_data[1U] = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_read_data;
    if ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state))) {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_level 
            = (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid)));
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid;
    } else {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_level = 0U;
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid = 0U;
    }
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
    vlSelfRef.tb_link_queue__DOT__near_merge_data[2U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_read_data;
    if ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__read_state))) {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_level 
            = (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid)));
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.__PVT__rx_fifo__DOT__output_valid;
    } else {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_level = 0U;
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__merge_data[2U] = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.merge_data;
    vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_read_data;
    if ((0U == (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__read_state))) {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_level 
            = (0x000003ffU & (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__commit_at_read) 
                               - (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__fetch_pointer)) 
                              + (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid)));
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.__PVT__rx_fifo__DOT__output_valid;
    } else {
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_level = 0U;
        vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid = 0U;
    }
    vlSelfRef.tb_link_queue__DOT__near_merge_level[0U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__merge_level[0U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__near_merge_level[1U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__merge_level[1U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__near_merge_level[2U] 
        = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__near_merge_valid 
        = (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__near_queue__merge_valid) 
            << 2U) | (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__near_queue__merge_valid) 
                       << 1U) | (IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__near_queue__merge_valid)));
    vlSelfRef.tb_link_queue__DOT__merge_level[2U] = vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_level;
    vlSelfRef.tb_link_queue__DOT__merge_valid = (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__2__KET____DOT__far_queue__merge_valid) 
                                                  << 2U) 
                                                 | (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__1__KET____DOT__far_queue__merge_valid) 
                                                     << 1U) 
                                                    | (IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__link__BRA__0__KET____DOT__far_queue__merge_valid)));
}

void Vtb_link_queue___024root___nba_sequent__TOP__2(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_sequent__TOP__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_last_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_last_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U] 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U];
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_last_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_k;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_rx_pair_error;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_k;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__rx_pair_error;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_frame;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_intact;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_xoff;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_header_ack;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_comma;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_frame;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_intact;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_xoff;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_header_ack;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_comma;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_k;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_rx_pair_error;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_k;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__rx_pair_error;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_frame;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_intact;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_xoff;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_header_ack;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_comma;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_frame;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_intact;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_xoff;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_header_ack;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_comma;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_k;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_rx_pair_error;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_data;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_k;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__rx_pair_error;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_frame;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_intact;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_xoff;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_header_ack;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_comma;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_frame;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_intact;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_xoff;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_header_ack;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_start;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_comma;
    vlSelfRef.tb_link_queue__DOT__damage_time_forward 
        = (((IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_forward) 
            & (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward)) 
           | ((IData)(vlSelfRef.tb_link_queue__DOT__damage_time_forward) 
              & (~ (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward))));
    vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_forward = 0U;
    vlSelfRef.tb_link_queue__DOT__damage_time_reverse 
        = (((IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__damage_time_reverse) 
            & (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse)) 
           | ((IData)(vlSelfRef.tb_link_queue__DOT__damage_time_reverse) 
              & (~ (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse))));
    vlSelfRef.__VdlyMask__tb_link_queue__DOT__damage_time_reverse = 0U;
    vlSelfRef.tb_link_queue__DOT__xoff_seen = (((IData)(vlSelfRef.__Vdly__tb_link_queue__DOT__xoff_seen) 
                                                & (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__xoff_seen)) 
                                               | ((IData)(vlSelfRef.tb_link_queue__DOT__xoff_seen) 
                                                  & (~ (IData)(vlSelfRef.__VdlyMask__tb_link_queue__DOT__xoff_seen))));
    vlSelfRef.__VdlyMask__tb_link_queue__DOT__xoff_seen = 0U;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__pcs_up;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_pcs_up;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__pcs_up;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_pcs_up;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__pcs_up;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_pcs_up;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid;
    vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid;
}

void Vtb_link_queue___024root___nba_sequent__TOP__3(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_sequent__TOP__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_read_data;
    vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U] 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_read_data;
}

void Vtb_link_queue___024root___nba_sequent__TOP__4(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_sequent__TOP__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__spray__DOT__target 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_target 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_target;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_source 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_source 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source;
    vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done 
        = vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_done;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__source_path 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__source_path;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_new;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_new 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_new;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__last_target 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_target;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__last_source 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_source;
    vlSelfRef.tb_link_queue__DOT__cell_valid = vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__link_enable 
        = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable;
    vlSelfRef.tb_link_queue__DOT__respray_ready = vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready;
    vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path 
        = ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))
            ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__source_path)
            : (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray));
}

void Vtb_link_queue___024root___nba_sequent__TOP__5(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_sequent__TOP__5\n"); );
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
    CData/*3:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__Vfuncout;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__Vfuncout = 0;
    SData/*9:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__request = 0;
    CData/*3:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__last = 0;
    SData/*9:0*/ __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after;
    __Vfunc_tb_link_queue__DOT__spray__DOT__next_after__1018__after = 0;
    // Body
    vlSelfRef.tb_link_queue__DOT__respray_valid = (
                                                   ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.respray_valid) 
                                                    << 2U) 
                                                   | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.respray_valid) 
                                                       << 1U) 
                                                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.respray_valid)));
    vlSelfRef.tb_link_queue__DOT__respray_first = (
                                                   ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.respray_first) 
                                                    << 2U) 
                                                   | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.respray_first) 
                                                       << 1U) 
                                                      | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.respray_first)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible 
        = ((((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
             << 2U) | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                        << 1U) | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready))) 
           & (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__link_enable));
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
}

void Vtb_link_queue___024root___nba_comb__TOP__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_comb__TOP__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__merge_hold = 0U;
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
    vlSelfRef.tb_link_queue__DOT__near_merge_hold = 0U;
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
}

void Vtb_link_queue___024root___nba_comb__TOP__1(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___nba_comb__TOP__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_new) 
           & ((IData)(vlSelfRef.tb_link_queue__DOT__seg_first) 
              & (IData)(vlSelfRef.tb_link_queue__DOT__seg_valid)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__start 
        = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new) 
           | (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray)));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon 
        = ((~ (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start)) 
           & ((~ (0U != (IData)(vlSelfRef.tb_link_queue__DOT__respray_ready))) 
              & (2U >= (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))));
    vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_respray_next 
        = ((~ (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new)) 
           & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon) 
              & ((0U != (IData)(vlSelfRef.__VdfgRegularize_he50b618e_0_0)) 
                 & (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible)))));
}

void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2(Vtb_link_queue_link_queue* vlSelf);
void Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0(Vtb_link_queue_link_framer* vlSelf);
void Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__2(Vtb_link_queue_link_queue* vlSelf);

void Vtb_link_queue___024root___eval_nba(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_nba\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1ULL & vlSelfRef.__VnbaTriggered[0U])) {
        vlSelfRef.tb_link_queue__DOT__word_index = vlSelfRef.__Vdly__tb_link_queue__DOT__word_index;
        vlSelfRef.tb_link_queue__DOT__seg_data = vlSelfRef.__Vdly__tb_link_queue__DOT__seg_data;
        vlSelfRef.tb_link_queue__DOT__gap_left = vlSelfRef.__Vdly__tb_link_queue__DOT__gap_left;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_index;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_wait;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_index;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_wait;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_data;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_index;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_wait;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_data;
        vlSelfRef.tb_link_queue__DOT__merge_wait = vlSelfRef.__Vdly__tb_link_queue__DOT__merge_wait;
        vlSelfRef.tb_link_queue__DOT__near_merge_wait 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_wait;
        vlSelfRef.tb_link_queue__DOT__cell_data = vlSelfRef.__Vdly__tb_link_queue__DOT__cell_data;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__respray_count;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_count;
        vlSelfRef.tb_link_queue__DOT__next_id = ((vlSelfRef.__Vdly__tb_link_queue__DOT__next_id 
                                                  & vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id) 
                                                 | (vlSelfRef.tb_link_queue__DOT__next_id 
                                                    & (~ vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id)));
        vlSelfRef.__VdlyMask__tb_link_queue__DOT__next_id = 0U;
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_first;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_first;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_first;
        if (vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v0) {
            vlSelfRef.tb_link_queue__DOT__reverse_made[0U] 
                = vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v0;
        }
        if (vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v1) {
            vlSelfRef.tb_link_queue__DOT__reverse_made[1U] 
                = vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v1;
        }
        if (vlSelfRef.__VdlySet__tb_link_queue__DOT__reverse_made__v2) {
            vlSelfRef.tb_link_queue__DOT__reverse_made[2U] 
                = vlSelfRef.__VdlyVal__tb_link_queue__DOT__reverse_made__v2;
        }
        vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid;
        vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid;
        vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid;
        vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_read_data 
            = vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_read_data;
        vlSelfRef.tb_link_queue__DOT__cell_first = vlSelfRef.__Vdly__tb_link_queue__DOT__cell_first;
        vlSelfRef.tb_link_queue__DOT__seg_valid = vlSelfRef.__Vdly__tb_link_queue__DOT__seg_valid;
        vlSelfRef.tb_link_queue__DOT__seg_first = vlSelfRef.__Vdly__tb_link_queue__DOT__seg_first;
        vlSelfRef.tb_link_queue__DOT__merge_word = vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word;
        vlSelfRef.tb_link_queue__DOT__merge_link = vlSelfRef.__Vdly__tb_link_queue__DOT__merge_link;
        vlSelfRef.tb_link_queue__DOT__near_merge_word 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word;
        vlSelfRef.tb_link_queue__DOT__near_merge_link 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_link;
        vlSelfRef.tb_link_queue__DOT__core_reg_read_data[6U] 
            = vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_read_data;
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue___024root___nba_sequent__TOP__1(vlSelf);
    }
    if ((2ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue___024root___nba_sequent__TOP__2(vlSelf);
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U] 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_read_data;
        vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U] 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_read_data;
        vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U] 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_read_data;
        vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U] 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_read_data;
        vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U] 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_read_data;
        vlSelfRef.tb_link_queue__DOT__link_reg_read_data[5U] 
            = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_read_data;
    }
    if ((5ULL & vlSelfRef.__VnbaTriggered[0U])) {
        vlSelfRef.tb_link_queue__DOT__spray__DOT__target 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__target;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_target 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_target;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_target 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_target;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_source 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_source;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_source 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_source;
        vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done 
            = vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_done;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__source_path 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__source_path;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offer_new;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__remaining;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_respray;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_new 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__offered_new;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__last_target 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_target;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__last_source 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__last_source;
        vlSelfRef.tb_link_queue__DOT__cell_valid = vlSelfRef.__Vdly__tb_link_queue__DOT__cell_valid;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__link_enable 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__spray__DOT__link_enable;
        vlSelfRef.tb_link_queue__DOT__respray_ready 
            = vlSelfRef.__Vdly__tb_link_queue__DOT__respray_ready;
        vlSelfRef.tb_link_queue__DOT__spray__DOT__word_path 
            = ((0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))
                ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__source_path)
                : (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
        Vtb_link_queue___024root___nba_sequent__TOP__5(vlSelf);
    }
    if ((9ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_sequent__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
    }
    if (((0x0000000000000fffULL & vlSelfRef.__VnbaTriggered[1U]) 
         | (3ULL & vlSelfRef.__VnbaTriggered[0U]))) {
        vlSelfRef.tb_link_queue__DOT__merge_hold = 0U;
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
        vlSelfRef.tb_link_queue__DOT__near_merge_hold = 0U;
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
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___act_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((5ULL & vlSelfRef.__VnbaTriggered[0U])) {
        vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_new) 
               & ((IData)(vlSelfRef.tb_link_queue__DOT__seg_first) 
                  & (IData)(vlSelfRef.tb_link_queue__DOT__seg_valid)));
        vlSelfRef.tb_link_queue__DOT__spray__DOT__start 
            = ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start_new) 
               | (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offered_respray)));
        vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon 
            = ((~ (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__start)) 
               & ((~ (0U != (IData)(vlSelfRef.tb_link_queue__DOT__respray_ready))) 
                  & (2U >= (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__remaining))));
        vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_respray_next 
            = ((~ (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__offer_new)) 
               & ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__free_soon) 
                  & ((0U != (IData)(vlSelfRef.__VdfgRegularize_he50b618e_0_0)) 
                     & (0U != (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__eligible)))));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((9ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__1((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
    if ((0x0000000000000012ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue));
    }
    if ((0x0000000000000022ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue));
    }
    if ((0x0000000000000042ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue));
    }
    if ((0x0000000000000082ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue));
    }
    if ((0x0000000000000102ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue));
    }
    if ((0x0000000000000202ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_link_queue_link_framer___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__0((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer));
        Vtb_link_queue_link_queue___nba_comb__TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue__2((&vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue));
    }
}

void Vtb_link_queue___024root___timing_ready(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___timing_ready\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1ULL & vlSelfRef.__VactTriggered[0U])) {
        vlSelfRef.__VtrigSched_h10b895f7__0.ready("@(posedge tb_link_queue.core_clk)");
    }
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        vlSelfRef.__VtrigSched_h70f16b42__0.ready("@(posedge tb_link_queue.link_clk)");
    }
    if ((2ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_h652ee879__0.ready("@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))");
    }
    if ((4ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_h10b8929b__0.ready("@(negedge tb_link_queue.core_clk)");
    }
    if ((8ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_h70f16808__0.ready("@(negedge tb_link_queue.link_clk)");
    }
    if ((0x0000000000000010ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_hf279a518__0.ready("@( (32'sh3e8 <= tb_link_queue.next_id))");
    }
    if ((0x0000000000000020ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_h4f111a0c__0.ready("@( (10'ha0 <= (tb_link_queue.merge_level[2'h2])))");
    }
    if ((0x0000000000000040ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_hf2b20c6b__0.ready("@( (32'sh4b0 <= tb_link_queue.next_id))");
    }
    if ((0x0000000000000080ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_haccc30d1__0.ready("@(posedge tb_link_queue.link[0].far_framer.rx_write_commit)");
    }
    if ((0x0000000000000100ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_hf2806cb8__0.ready("@( (32'sh320 <= tb_link_queue.next_id))");
    }
    if ((0x0000000000000200ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_h7b6ca5d3__0.ready("@( (~ tb_link_queue.ring_poller_busy))");
    }
    if ((0x0000000000000400ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_hfa23b85d__0.ready("@( (32'sh1 == tb_link_queue.next_id))");
    }
    if ((0x0000000000000800ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VtrigSched_hc7943c17__0.ready("@( ((32'sh5 <= ((tb_link_queue.time_sent[1'h0])[2'h1])) & (32'sh5 <= ((tb_link_queue.time_sent[1'h1])[2'h2]))))");
    }
}

void Vtb_link_queue___024root___timing_resume(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___timing_resume\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__VtrigSched_h10b895f7__0.moveToResumeQueue(
                                                          "@(posedge tb_link_queue.core_clk)");
    vlSelfRef.__VtrigSched_h70f16b42__0.moveToResumeQueue(
                                                          "@(posedge tb_link_queue.link_clk)");
    vlSelfRef.__VtrigSched_h652ee879__0.moveToResumeQueue(
                                                          "@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))");
    vlSelfRef.__VtrigSched_h10b8929b__0.moveToResumeQueue(
                                                          "@(negedge tb_link_queue.core_clk)");
    vlSelfRef.__VtrigSched_h70f16808__0.moveToResumeQueue(
                                                          "@(negedge tb_link_queue.link_clk)");
    vlSelfRef.__VtrigSched_hf279a518__0.moveToResumeQueue(
                                                          "@( (32'sh3e8 <= tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_h4f111a0c__0.moveToResumeQueue(
                                                          "@( (10'ha0 <= (tb_link_queue.merge_level[2'h2])))");
    vlSelfRef.__VtrigSched_hf2b20c6b__0.moveToResumeQueue(
                                                          "@( (32'sh4b0 <= tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_haccc30d1__0.moveToResumeQueue(
                                                          "@(posedge tb_link_queue.link[0].far_framer.rx_write_commit)");
    vlSelfRef.__VtrigSched_hf2806cb8__0.moveToResumeQueue(
                                                          "@( (32'sh320 <= tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_h7b6ca5d3__0.moveToResumeQueue(
                                                          "@( (~ tb_link_queue.ring_poller_busy))");
    vlSelfRef.__VtrigSched_hfa23b85d__0.moveToResumeQueue(
                                                          "@( (32'sh1 == tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_hc7943c17__0.moveToResumeQueue(
                                                          "@( ((32'sh5 <= ((tb_link_queue.time_sent[1'h0])[2'h1])) & (32'sh5 <= ((tb_link_queue.time_sent[1'h1])[2'h2]))))");
    vlSelfRef.__VtrigSched_h10b895f7__0.resume("@(posedge tb_link_queue.core_clk)");
    vlSelfRef.__VtrigSched_h70f16b42__0.resume("@(posedge tb_link_queue.link_clk)");
    vlSelfRef.__VtrigSched_h652ee879__0.resume("@( (tb_link_queue.link[2].near_queue.cell_ready & (tb_link_queue.link[1].near_queue.cell_ready & tb_link_queue.link[0].near_queue.cell_ready)))");
    vlSelfRef.__VtrigSched_h10b8929b__0.resume("@(negedge tb_link_queue.core_clk)");
    vlSelfRef.__VtrigSched_h70f16808__0.resume("@(negedge tb_link_queue.link_clk)");
    vlSelfRef.__VtrigSched_hf279a518__0.resume("@( (32'sh3e8 <= tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_h4f111a0c__0.resume("@( (10'ha0 <= (tb_link_queue.merge_level[2'h2])))");
    vlSelfRef.__VtrigSched_hf2b20c6b__0.resume("@( (32'sh4b0 <= tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_haccc30d1__0.resume("@(posedge tb_link_queue.link[0].far_framer.rx_write_commit)");
    vlSelfRef.__VtrigSched_hf2806cb8__0.resume("@( (32'sh320 <= tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_h7b6ca5d3__0.resume("@( (~ tb_link_queue.ring_poller_busy))");
    vlSelfRef.__VtrigSched_hfa23b85d__0.resume("@( (32'sh1 == tb_link_queue.next_id))");
    vlSelfRef.__VtrigSched_hc7943c17__0.resume("@( ((32'sh5 <= ((tb_link_queue.time_sent[1'h0])[2'h1])) & (32'sh5 <= ((tb_link_queue.time_sent[1'h1])[2'h2]))))");
    if ((1ULL & vlSelfRef.__VactTriggered[1U])) {
        vlSelfRef.__VdlySched.resume();
    }
}

void Vtb_link_queue___024root___trigger_orInto__act_vec_ext(VlUnpacked<QData/*63:0*/, 3> &out, const VlUnpacked<QData/*63:0*/, 2> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___trigger_orInto__act_vec_ext\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        out[n] = (out[n] | in[n]);
        n = ((IData)(1U) + n);
    } while ((1U >= n));
}

void Vtb_link_queue___024root___trigger_orInto__act_ext_vec(VlUnpacked<QData/*63:0*/, 2> &out, const VlUnpacked<QData/*63:0*/, 3> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___trigger_orInto__act_ext_vec\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        out[n] = (out[n] | in[n]);
        n = ((IData)(1U) + n);
    } while ((1U >= n));
}

void Vtb_link_queue___024root___eval_triggers_vec__act(Vtb_link_queue___024root* vlSelf);
void Vtb_link_queue___024root___eval_triggers_ext__act(Vtb_link_queue___024root* vlSelf, const VlUnpacked<QData/*63:0*/, 2> &latched);
#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_link_queue___024root___dump_triggers__act_ext(const VlUnpacked<QData/*63:0*/, 3> &ext, const std::string &tag);
#endif  // VL_DEBUG
bool Vtb_link_queue___024root___trigger_anySet__act_ext(const VlUnpacked<QData/*63:0*/, 3> &in);

bool Vtb_link_queue___024root___eval_phase__act(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_phase__act\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __VactExecute;
    // Body
    Vtb_link_queue___024root___eval_triggers_vec__act(vlSelf);
    Vtb_link_queue___024root___timing_ready(vlSelf);
    Vtb_link_queue___024root___trigger_orInto__act_vec_ext(vlSelfRef.__VactTriggered, vlSelfRef.__VactTriggeredAcc);
    Vtb_link_queue___024root___eval_triggers_ext__act(vlSelf, vlSelfRef.__VnbaTriggered);
#ifdef VL_DEBUG
    if (VL_UNLIKELY(vlSymsp->_vm_contextp__->debug())) {
        Vtb_link_queue___024root___dump_triggers__act_ext(vlSelfRef.__VactTriggered, "act"s);
    }
#endif
    Vtb_link_queue___024root___trigger_orInto__act_ext_vec(vlSelfRef.__VnbaTriggered, vlSelfRef.__VactTriggered);
    __VactExecute = Vtb_link_queue___024root___trigger_anySet__act_ext(vlSelfRef.__VactTriggered);
    if (__VactExecute) {
        vlSelfRef.__VactTriggeredAcc.fill(0ULL);
        Vtb_link_queue___024root___timing_resume(vlSelf);
        Vtb_link_queue___024root___eval_act(vlSelf);
    }
    return (__VactExecute);
}

bool Vtb_link_queue___024root___trigger_anySet__act_ext(const VlUnpacked<QData/*63:0*/, 3> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___trigger_anySet__act_ext\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        if (in[n]) {
            return (1U);
        }
        n = ((IData)(1U) + n);
    } while ((3U > n));
    return (0U);
}

bool Vtb_link_queue___024root___eval_phase__inact(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_phase__inact\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __VinactExecute;
    // Body
    __VinactExecute = vlSelfRef.__VdlySched.awaitingZeroDelay();
    if (__VinactExecute) {
        vlSelfRef.__VdlySched.resumeZeroDelay();
    }
    return (__VinactExecute);
}

void Vtb_link_queue___024root___trigger_clear__act(VlUnpacked<QData/*63:0*/, 2> &out) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___trigger_clear__act\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        out[n] = 0ULL;
        n = ((IData)(1U) + n);
    } while ((2U > n));
}
