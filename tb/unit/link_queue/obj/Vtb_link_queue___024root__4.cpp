// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_link_queue.h for the primary calling header

#include "Vtb_link_queue__pch.h"

void Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_2__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_2__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__poll_rings__771__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1;
    __Vtask_tb_link_queue__DOT__poll_rings__771__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_before;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_before = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_after;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_after = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__held;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__held = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__oldest;
    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__oldest = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__772__value;
    __Vtask_tb_link_queue__DOT__check_rings__772__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__773__address;
    __Vtask_tb_link_queue__DOT__core_read__773__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__773__data;
    __Vtask_tb_link_queue__DOT__core_read__773__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__774__write;
    __Vtask_tb_link_queue__DOT__core_access__774__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__774__address;
    __Vtask_tb_link_queue__DOT__core_access__774__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__774__write_data;
    __Vtask_tb_link_queue__DOT__core_access__774__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__774__data;
    __Vtask_tb_link_queue__DOT__core_access__774__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__774__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__774__unnamedblk13__DOT__cycle = 0;
    // Body
    co_await vlSelfRef.__VdlySched.delay(0xffffffffffffffffULL, 
                                         nullptr, "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                         348);
    __Vtask_tb_link_queue__DOT__poll_rings__771__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 = 0;
    vlSelfRef.tb_link_queue__DOT__ring_poller_busy = 1U;
    while (vlSelfRef.tb_link_queue__DOT__ring_polling) {
        __Vtask_tb_link_queue__DOT__check_rings__772__value = 0;
        __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q)) {
            {
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle = 0ULL;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag = 0ULL;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_before = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_after = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__held = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__oldest = 0U;
                vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__side = ""s;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle 
                    = vlSelfRef.tb_link_queue__DOT__core_cycle;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_before 
                    = VL_DIVS_III(32, ((5U >= (7U & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q))
                                        ? vlSelfRef.tb_link_queue__DOT__ring_words
                                       [(7U & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q)]
                                        : 0U), (IData)(8U));
                __Vtask_tb_link_queue__DOT__core_read__773__address 
                    = (0x0000ffffU & ((IData)(0x0410U) 
                                      + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q)));
                __Vtask_tb_link_queue__DOT__core_read__773__data = 0;
                __Vtask_tb_link_queue__DOT__core_access__774__write_data = 0U;
                __Vtask_tb_link_queue__DOT__core_access__774__address 
                    = __Vtask_tb_link_queue__DOT__core_read__773__address;
                __Vtask_tb_link_queue__DOT__core_access__774__write = 0U;
                __Vtask_tb_link_queue__DOT__core_access__774__data = 0;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     932);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
                vlSelfRef.tb_link_queue__DOT__core_reg_write 
                    = __Vtask_tb_link_queue__DOT__core_access__774__write;
                vlSelfRef.tb_link_queue__DOT__core_reg_address 
                    = __Vtask_tb_link_queue__DOT__core_access__774__address;
                vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                    = __Vtask_tb_link_queue__DOT__core_access__774__write_data;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     937);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__core_access__774__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__core_access__774__unnamedblk13__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__core_access__774__unnamedblk13__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__774__unnamedblk13__DOT__cycle)) {
                        if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                            | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                            __Vtask_tb_link_queue__DOT__core_access__774__data = 0U;
                            __Vtask_tb_link_queue__DOT__core_access__774__data 
                                = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__core_access__774__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__774__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__core_access__774__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__774__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__core_access__774__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__774__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__core_access__774__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__774__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__core_access__774__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__774__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                            __Vtask_tb_link_queue__DOT__core_access__774__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__774__data 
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
                        __Vtask_tb_link_queue__DOT__core_access__774__unnamedblk13__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__774__unnamedblk13__DOT__cycle);
                    }
                    __Vlabel1: ;
                }
                __Vtask_tb_link_queue__DOT__core_read__773__data 
                    = __Vtask_tb_link_queue__DOT__core_access__774__data;
                __Vtask_tb_link_queue__DOT__check_rings__772__value 
                    = __Vtask_tb_link_queue__DOT__core_read__773__data;
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_after 
                    = VL_DIVS_III(32, ((IData)(7U) 
                                       + ((5U >= (7U 
                                                  & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q))
                                           ? vlSelfRef.tb_link_queue__DOT__ring_words
                                          [(7U & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q)]
                                           : 0U)), (IData)(8U));
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after 
                    = ((5U >= (7U & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q))
                        ? vlSelfRef.tb_link_queue__DOT__cells_read
                       [(7U & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q)]
                        : 0U);
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__held 
                    = (0x0000007fU & __Vtask_tb_link_queue__DOT__check_rings__772__value);
                vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__side 
                    = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q)
                                           ? 0x6e656172U
                                           : 0x00666172U));
                vlSelfRef.tb_link_queue__DOT__ring_checks 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_checks);
                if (VL_LTES_III(32, 0x00002000U, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after)) {
                    vlSelfRef.__Vtask_tb_link_queue__DOT__error__775__message 
                        = VL_SFORMATF_N_NX("ring %0d: more than 8192 reads to keep",0,
                                           32,__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q) ;
                    if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                        VL_WRITEF_NX("  error at %0t: %@\n",0,
                                     64,VL_TIME_UNITED_Q(1000),
                                     -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__775__message));
                    }
                    vlSelfRef.tb_link_queue__DOT__errors 
                        = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    goto __Vlabel0;
                }
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__held, 
                               (__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_before 
                                - __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after))) {
                    vlSelfRef.__Vtask_tb_link_queue__DOT__error__776__message 
                        = VL_SFORMATF_N_NX("%@ queue %0d holds %0d cells, but %0d of its cells are unread",0,
                                           -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__side),
                                           32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q, (IData)(3U)),
                                           32,__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__held,
                                           32,(__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_before 
                                               - __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after)) ;
                    if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                        VL_WRITEF_NX("  error at %0t: %@\n",0,
                                     64,VL_TIME_UNITED_Q(1000),
                                     -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__776__message));
                    }
                    vlSelfRef.tb_link_queue__DOT__errors 
                        = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                }
                __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__oldest 
                    = (__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__written_after 
                       - __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__held);
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__oldest, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__read_after)) {
                    __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag 
                        = (__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle 
                           - vlSelfRef.tb_link_queue__DOT__read_times
                           [((5U >= (7U & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q))
                              ? (7U & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q)
                              : 0U)][(0x00001fffU & __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__oldest)]);
                    if (VL_GTS_IQQ(64, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag, vlSelfRef.tb_link_queue__DOT__ring_lag_max)) {
                        vlSelfRef.tb_link_queue__DOT__ring_lag_max 
                            = __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag;
                    }
                    if (VL_LTS_IQQ(64, 0x0000000000000190ULL, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__777__message 
                            = VL_SFORMATF_N_NX("%@ queue %0d still holds cell %0d, read in full %0d cycles before",0,
                                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__side),
                                               32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q, (IData)(3U)),
                                               32,__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__oldest,
                                               64,__Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__unnamedblk20__DOT__lag) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__777__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                }
                __Vlabel0: ;
            }
            __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_rings__772__unnamedblk19__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__poll_rings__771__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__poll_rings__771__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1060);
            __Vtask_tb_link_queue__DOT__poll_rings__771__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 
                = (__Vtask_tb_link_queue__DOT__poll_rings__771__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 
                   - (IData)(1U));
        }
    }
    vlSelfRef.tb_link_queue__DOT__ring_poller_busy = 0U;
    co_return;
}

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_1__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__3____Vfork_1__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__poll_rings__706__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1;
    __Vtask_tb_link_queue__DOT__poll_rings__706__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_before;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_before = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_after;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_after = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__held;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__held = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__oldest;
    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__oldest = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_rings__707__value;
    __Vtask_tb_link_queue__DOT__check_rings__707__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__708__address;
    __Vtask_tb_link_queue__DOT__core_read__708__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__708__data;
    __Vtask_tb_link_queue__DOT__core_read__708__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__709__write;
    __Vtask_tb_link_queue__DOT__core_access__709__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__709__address;
    __Vtask_tb_link_queue__DOT__core_access__709__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__709__write_data;
    __Vtask_tb_link_queue__DOT__core_access__709__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__709__data;
    __Vtask_tb_link_queue__DOT__core_access__709__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__709__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__709__unnamedblk13__DOT__cycle = 0;
    // Body
    co_await vlSelfRef.__VdlySched.delay(0xffffffffffffffffULL, 
                                         nullptr, "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                         314);
    __Vtask_tb_link_queue__DOT__poll_rings__706__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 = 0;
    vlSelfRef.tb_link_queue__DOT__ring_poller_busy = 1U;
    while (vlSelfRef.tb_link_queue__DOT__ring_polling) {
        __Vtask_tb_link_queue__DOT__check_rings__707__value = 0;
        __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q)) {
            {
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle = 0ULL;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag = 0ULL;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_before = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_after = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__held = 0U;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__oldest = 0U;
                vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__side = ""s;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle 
                    = vlSelfRef.tb_link_queue__DOT__core_cycle;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_before 
                    = VL_DIVS_III(32, ((5U >= (7U & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q))
                                        ? vlSelfRef.tb_link_queue__DOT__ring_words
                                       [(7U & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q)]
                                        : 0U), (IData)(8U));
                __Vtask_tb_link_queue__DOT__core_read__708__address 
                    = (0x0000ffffU & ((IData)(0x0410U) 
                                      + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q)));
                __Vtask_tb_link_queue__DOT__core_read__708__data = 0;
                __Vtask_tb_link_queue__DOT__core_access__709__write_data = 0U;
                __Vtask_tb_link_queue__DOT__core_access__709__address 
                    = __Vtask_tb_link_queue__DOT__core_read__708__address;
                __Vtask_tb_link_queue__DOT__core_access__709__write = 0U;
                __Vtask_tb_link_queue__DOT__core_access__709__data = 0;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     932);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
                vlSelfRef.tb_link_queue__DOT__core_reg_write 
                    = __Vtask_tb_link_queue__DOT__core_access__709__write;
                vlSelfRef.tb_link_queue__DOT__core_reg_address 
                    = __Vtask_tb_link_queue__DOT__core_access__709__address;
                vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                    = __Vtask_tb_link_queue__DOT__core_access__709__write_data;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     937);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__core_access__709__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__core_access__709__unnamedblk13__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__core_access__709__unnamedblk13__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__709__unnamedblk13__DOT__cycle)) {
                        if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                            | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                            __Vtask_tb_link_queue__DOT__core_access__709__data = 0U;
                            __Vtask_tb_link_queue__DOT__core_access__709__data 
                                = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__core_access__709__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__709__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__core_access__709__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__709__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__core_access__709__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__709__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__core_access__709__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__709__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__core_access__709__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__709__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                            __Vtask_tb_link_queue__DOT__core_access__709__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__709__data 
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
                        __Vtask_tb_link_queue__DOT__core_access__709__unnamedblk13__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__709__unnamedblk13__DOT__cycle);
                    }
                    __Vlabel1: ;
                }
                __Vtask_tb_link_queue__DOT__core_read__708__data 
                    = __Vtask_tb_link_queue__DOT__core_access__709__data;
                __Vtask_tb_link_queue__DOT__check_rings__707__value 
                    = __Vtask_tb_link_queue__DOT__core_read__708__data;
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_after 
                    = VL_DIVS_III(32, ((IData)(7U) 
                                       + ((5U >= (7U 
                                                  & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q))
                                           ? vlSelfRef.tb_link_queue__DOT__ring_words
                                          [(7U & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q)]
                                           : 0U)), (IData)(8U));
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after 
                    = ((5U >= (7U & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q))
                        ? vlSelfRef.tb_link_queue__DOT__cells_read
                       [(7U & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q)]
                        : 0U);
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__held 
                    = (0x0000007fU & __Vtask_tb_link_queue__DOT__check_rings__707__value);
                vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__side 
                    = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q)
                                           ? 0x6e656172U
                                           : 0x00666172U));
                vlSelfRef.tb_link_queue__DOT__ring_checks 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_checks);
                if (VL_LTES_III(32, 0x00002000U, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after)) {
                    vlSelfRef.__Vtask_tb_link_queue__DOT__error__710__message 
                        = VL_SFORMATF_N_NX("ring %0d: more than 8192 reads to keep",0,
                                           32,__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q) ;
                    if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                        VL_WRITEF_NX("  error at %0t: %@\n",0,
                                     64,VL_TIME_UNITED_Q(1000),
                                     -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__710__message));
                    }
                    vlSelfRef.tb_link_queue__DOT__errors 
                        = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    goto __Vlabel0;
                }
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__held, 
                               (__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_before 
                                - __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after))) {
                    vlSelfRef.__Vtask_tb_link_queue__DOT__error__711__message 
                        = VL_SFORMATF_N_NX("%@ queue %0d holds %0d cells, but %0d of its cells are unread",0,
                                           -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__side),
                                           32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q, (IData)(3U)),
                                           32,__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__held,
                                           32,(__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_before 
                                               - __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after)) ;
                    if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                        VL_WRITEF_NX("  error at %0t: %@\n",0,
                                     64,VL_TIME_UNITED_Q(1000),
                                     -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__711__message));
                    }
                    vlSelfRef.tb_link_queue__DOT__errors 
                        = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                }
                __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__oldest 
                    = (__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__written_after 
                       - __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__held);
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__oldest, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__read_after)) {
                    __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag 
                        = (__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__start_cycle 
                           - vlSelfRef.tb_link_queue__DOT__read_times
                           [((5U >= (7U & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q))
                              ? (7U & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q)
                              : 0U)][(0x00001fffU & __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__oldest)]);
                    if (VL_GTS_IQQ(64, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag, vlSelfRef.tb_link_queue__DOT__ring_lag_max)) {
                        vlSelfRef.tb_link_queue__DOT__ring_lag_max 
                            = __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag;
                    }
                    if (VL_LTS_IQQ(64, 0x0000000000000190ULL, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__712__message 
                            = VL_SFORMATF_N_NX("%@ queue %0d still holds cell %0d, read in full %0d cycles before",0,
                                               -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__side),
                                               32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q, (IData)(3U)),
                                               32,__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__oldest,
                                               64,__Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__unnamedblk20__DOT__lag) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__712__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                }
                __Vlabel0: ;
            }
            __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_rings__707__unnamedblk19__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__poll_rings__706__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__poll_rings__706__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1060);
            __Vtask_tb_link_queue__DOT__poll_rings__706__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 
                = (__Vtask_tb_link_queue__DOT__poll_rings__706__tb_link_queue__DOT__unnamedblk1_2__DOT____Vrepeat1 
                   - (IData)(1U));
        }
    }
    vlSelfRef.tb_link_queue__DOT__ring_poller_busy = 0U;
    co_return;
}

void Vtb_link_queue___024root____VbeforeTrig_h70f16b42__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h652ee879__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
void Vtb_link_queue___024root____VbeforeTrig_hfa23b85d__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);
VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4____Vfork_3__0(Vtb_link_queue___024root* vlSelf);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__869__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__869__Vfuncout = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset;
    __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__total;
    __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__total = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__873__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__873__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__limit_us;
    __Vtask_tb_link_queue__DOT__drain__874__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__874__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__missing;
    __Vtask_tb_link_queue__DOT__drain__874__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__874__lost;
    __Vtask_tb_link_queue__DOT__drain__874__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__878__address;
    __Vtask_tb_link_queue__DOT__core_read__878__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__878__data;
    __Vtask_tb_link_queue__DOT__core_read__878__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__879__write;
    __Vtask_tb_link_queue__DOT__core_access__879__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__879__address;
    __Vtask_tb_link_queue__DOT__core_access__879__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__879__write_data;
    __Vtask_tb_link_queue__DOT__core_access__879__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__879__data;
    __Vtask_tb_link_queue__DOT__core_access__879__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__879__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__879__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__881__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__881__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__881__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__881__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__882__far;
    __Vtask_tb_link_queue__DOT__link_counter__882__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__882__offset;
    __Vtask_tb_link_queue__DOT__link_counter__882__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__882__total;
    __Vtask_tb_link_queue__DOT__link_counter__882__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__882__value;
    __Vtask_tb_link_queue__DOT__link_counter__882__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__883__address;
    __Vtask_tb_link_queue__DOT__link_read__883__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__883__data;
    __Vtask_tb_link_queue__DOT__link_read__883__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__883__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__883__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__884__far;
    __Vtask_tb_link_queue__DOT__link_counter__884__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__884__offset;
    __Vtask_tb_link_queue__DOT__link_counter__884__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__884__total;
    __Vtask_tb_link_queue__DOT__link_counter__884__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__884__value;
    __Vtask_tb_link_queue__DOT__link_counter__884__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__885__address;
    __Vtask_tb_link_queue__DOT__link_read__885__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__885__data;
    __Vtask_tb_link_queue__DOT__link_read__885__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__885__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__885__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__886__far;
    __Vtask_tb_link_queue__DOT__link_counter__886__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__886__offset;
    __Vtask_tb_link_queue__DOT__link_counter__886__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__886__total;
    __Vtask_tb_link_queue__DOT__link_counter__886__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__886__value;
    __Vtask_tb_link_queue__DOT__link_counter__886__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__887__address;
    __Vtask_tb_link_queue__DOT__link_read__887__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__887__data;
    __Vtask_tb_link_queue__DOT__link_read__887__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__887__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__887__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__888__far;
    __Vtask_tb_link_queue__DOT__link_counter__888__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__888__offset;
    __Vtask_tb_link_queue__DOT__link_counter__888__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__888__total;
    __Vtask_tb_link_queue__DOT__link_counter__888__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__888__value;
    __Vtask_tb_link_queue__DOT__link_counter__888__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__889__address;
    __Vtask_tb_link_queue__DOT__link_read__889__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__889__data;
    __Vtask_tb_link_queue__DOT__link_read__889__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__889__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__889__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__890__far;
    __Vtask_tb_link_queue__DOT__link_counter__890__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__890__offset;
    __Vtask_tb_link_queue__DOT__link_counter__890__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__890__total;
    __Vtask_tb_link_queue__DOT__link_counter__890__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__890__value;
    __Vtask_tb_link_queue__DOT__link_counter__890__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__891__address;
    __Vtask_tb_link_queue__DOT__link_read__891__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__891__data;
    __Vtask_tb_link_queue__DOT__link_read__891__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__891__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__891__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__892__far;
    __Vtask_tb_link_queue__DOT__link_counter__892__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__892__offset;
    __Vtask_tb_link_queue__DOT__link_counter__892__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__892__total;
    __Vtask_tb_link_queue__DOT__link_counter__892__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__892__value;
    __Vtask_tb_link_queue__DOT__link_counter__892__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__893__address;
    __Vtask_tb_link_queue__DOT__link_read__893__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__893__data;
    __Vtask_tb_link_queue__DOT__link_read__893__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__893__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__893__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__894__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__894__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__894__total;
    __Vtask_tb_link_queue__DOT__queue_counter__894__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__894__value;
    __Vtask_tb_link_queue__DOT__queue_counter__894__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__895__address;
    __Vtask_tb_link_queue__DOT__core_read__895__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__895__data;
    __Vtask_tb_link_queue__DOT__core_read__895__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__896__write;
    __Vtask_tb_link_queue__DOT__core_access__896__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__896__address;
    __Vtask_tb_link_queue__DOT__core_access__896__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__896__write_data;
    __Vtask_tb_link_queue__DOT__core_access__896__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__896__data;
    __Vtask_tb_link_queue__DOT__core_access__896__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__896__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__896__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__897__far;
    __Vtask_tb_link_queue__DOT__link_counter__897__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__897__offset;
    __Vtask_tb_link_queue__DOT__link_counter__897__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__897__total;
    __Vtask_tb_link_queue__DOT__link_counter__897__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__897__value;
    __Vtask_tb_link_queue__DOT__link_counter__897__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__898__address;
    __Vtask_tb_link_queue__DOT__link_read__898__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__898__data;
    __Vtask_tb_link_queue__DOT__link_read__898__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__898__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__898__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__899__far;
    __Vtask_tb_link_queue__DOT__link_counter__899__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__899__offset;
    __Vtask_tb_link_queue__DOT__link_counter__899__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__899__total;
    __Vtask_tb_link_queue__DOT__link_counter__899__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__899__value;
    __Vtask_tb_link_queue__DOT__link_counter__899__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__900__address;
    __Vtask_tb_link_queue__DOT__link_read__900__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__900__data;
    __Vtask_tb_link_queue__DOT__link_read__900__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__900__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__900__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__901__far;
    __Vtask_tb_link_queue__DOT__link_counter__901__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__901__offset;
    __Vtask_tb_link_queue__DOT__link_counter__901__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__901__total;
    __Vtask_tb_link_queue__DOT__link_counter__901__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__901__value;
    __Vtask_tb_link_queue__DOT__link_counter__901__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__902__address;
    __Vtask_tb_link_queue__DOT__link_read__902__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__902__data;
    __Vtask_tb_link_queue__DOT__link_read__902__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__902__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__902__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__903__far;
    __Vtask_tb_link_queue__DOT__link_counter__903__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__903__offset;
    __Vtask_tb_link_queue__DOT__link_counter__903__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__903__total;
    __Vtask_tb_link_queue__DOT__link_counter__903__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__903__value;
    __Vtask_tb_link_queue__DOT__link_counter__903__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__904__address;
    __Vtask_tb_link_queue__DOT__link_read__904__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__904__data;
    __Vtask_tb_link_queue__DOT__link_read__904__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__904__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__904__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__905__far;
    __Vtask_tb_link_queue__DOT__link_counter__905__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__905__offset;
    __Vtask_tb_link_queue__DOT__link_counter__905__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__905__total;
    __Vtask_tb_link_queue__DOT__link_counter__905__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__905__value;
    __Vtask_tb_link_queue__DOT__link_counter__905__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__906__address;
    __Vtask_tb_link_queue__DOT__link_read__906__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__906__data;
    __Vtask_tb_link_queue__DOT__link_read__906__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__906__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__906__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__907__far;
    __Vtask_tb_link_queue__DOT__link_counter__907__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__907__offset;
    __Vtask_tb_link_queue__DOT__link_counter__907__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__907__total;
    __Vtask_tb_link_queue__DOT__link_counter__907__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__907__value;
    __Vtask_tb_link_queue__DOT__link_counter__907__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__908__address;
    __Vtask_tb_link_queue__DOT__link_read__908__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__908__data;
    __Vtask_tb_link_queue__DOT__link_read__908__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__908__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__908__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__909__condition;
    __Vtask_tb_link_queue__DOT__expect_that__909__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__911__condition;
    __Vtask_tb_link_queue__DOT__expect_that__911__condition = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__914__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__914__Vfuncout = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay;
    __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__total;
    __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__total = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__917__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__917__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__limit_us;
    __Vtask_tb_link_queue__DOT__drain__918__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__918__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__missing;
    __Vtask_tb_link_queue__DOT__drain__918__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__918__lost;
    __Vtask_tb_link_queue__DOT__drain__918__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__922__address;
    __Vtask_tb_link_queue__DOT__core_read__922__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__922__data;
    __Vtask_tb_link_queue__DOT__core_read__922__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__923__write;
    __Vtask_tb_link_queue__DOT__core_access__923__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__923__address;
    __Vtask_tb_link_queue__DOT__core_access__923__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__923__write_data;
    __Vtask_tb_link_queue__DOT__core_access__923__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__923__data;
    __Vtask_tb_link_queue__DOT__core_access__923__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__923__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__923__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__925__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__925__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__925__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__925__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__926__far;
    __Vtask_tb_link_queue__DOT__link_counter__926__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__926__offset;
    __Vtask_tb_link_queue__DOT__link_counter__926__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__926__total;
    __Vtask_tb_link_queue__DOT__link_counter__926__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__926__value;
    __Vtask_tb_link_queue__DOT__link_counter__926__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__927__address;
    __Vtask_tb_link_queue__DOT__link_read__927__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__927__data;
    __Vtask_tb_link_queue__DOT__link_read__927__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__927__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__927__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__928__far;
    __Vtask_tb_link_queue__DOT__link_counter__928__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__928__offset;
    __Vtask_tb_link_queue__DOT__link_counter__928__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__928__total;
    __Vtask_tb_link_queue__DOT__link_counter__928__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__928__value;
    __Vtask_tb_link_queue__DOT__link_counter__928__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__929__address;
    __Vtask_tb_link_queue__DOT__link_read__929__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__929__data;
    __Vtask_tb_link_queue__DOT__link_read__929__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__929__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__929__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__930__far;
    __Vtask_tb_link_queue__DOT__link_counter__930__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__930__offset;
    __Vtask_tb_link_queue__DOT__link_counter__930__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__930__total;
    __Vtask_tb_link_queue__DOT__link_counter__930__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__930__value;
    __Vtask_tb_link_queue__DOT__link_counter__930__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__931__address;
    __Vtask_tb_link_queue__DOT__link_read__931__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__931__data;
    __Vtask_tb_link_queue__DOT__link_read__931__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__931__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__931__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__932__far;
    __Vtask_tb_link_queue__DOT__link_counter__932__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__932__offset;
    __Vtask_tb_link_queue__DOT__link_counter__932__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__932__total;
    __Vtask_tb_link_queue__DOT__link_counter__932__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__932__value;
    __Vtask_tb_link_queue__DOT__link_counter__932__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__933__address;
    __Vtask_tb_link_queue__DOT__link_read__933__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__933__data;
    __Vtask_tb_link_queue__DOT__link_read__933__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__933__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__933__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__934__far;
    __Vtask_tb_link_queue__DOT__link_counter__934__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__934__offset;
    __Vtask_tb_link_queue__DOT__link_counter__934__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__934__total;
    __Vtask_tb_link_queue__DOT__link_counter__934__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__934__value;
    __Vtask_tb_link_queue__DOT__link_counter__934__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__935__address;
    __Vtask_tb_link_queue__DOT__link_read__935__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__935__data;
    __Vtask_tb_link_queue__DOT__link_read__935__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__935__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__935__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__936__far;
    __Vtask_tb_link_queue__DOT__link_counter__936__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__936__offset;
    __Vtask_tb_link_queue__DOT__link_counter__936__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__936__total;
    __Vtask_tb_link_queue__DOT__link_counter__936__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__936__value;
    __Vtask_tb_link_queue__DOT__link_counter__936__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__937__address;
    __Vtask_tb_link_queue__DOT__link_read__937__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__937__data;
    __Vtask_tb_link_queue__DOT__link_read__937__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__937__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__937__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__938__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__938__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__938__total;
    __Vtask_tb_link_queue__DOT__queue_counter__938__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__938__value;
    __Vtask_tb_link_queue__DOT__queue_counter__938__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__939__address;
    __Vtask_tb_link_queue__DOT__core_read__939__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__939__data;
    __Vtask_tb_link_queue__DOT__core_read__939__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__940__write;
    __Vtask_tb_link_queue__DOT__core_access__940__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__940__address;
    __Vtask_tb_link_queue__DOT__core_access__940__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__940__write_data;
    __Vtask_tb_link_queue__DOT__core_access__940__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__940__data;
    __Vtask_tb_link_queue__DOT__core_access__940__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__940__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__940__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__941__far;
    __Vtask_tb_link_queue__DOT__link_counter__941__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__941__offset;
    __Vtask_tb_link_queue__DOT__link_counter__941__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__941__total;
    __Vtask_tb_link_queue__DOT__link_counter__941__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__941__value;
    __Vtask_tb_link_queue__DOT__link_counter__941__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__942__address;
    __Vtask_tb_link_queue__DOT__link_read__942__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__942__data;
    __Vtask_tb_link_queue__DOT__link_read__942__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__942__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__942__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__943__far;
    __Vtask_tb_link_queue__DOT__link_counter__943__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__943__offset;
    __Vtask_tb_link_queue__DOT__link_counter__943__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__943__total;
    __Vtask_tb_link_queue__DOT__link_counter__943__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__943__value;
    __Vtask_tb_link_queue__DOT__link_counter__943__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__944__address;
    __Vtask_tb_link_queue__DOT__link_read__944__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__944__data;
    __Vtask_tb_link_queue__DOT__link_read__944__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__944__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__944__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__945__far;
    __Vtask_tb_link_queue__DOT__link_counter__945__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__945__offset;
    __Vtask_tb_link_queue__DOT__link_counter__945__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__945__total;
    __Vtask_tb_link_queue__DOT__link_counter__945__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__945__value;
    __Vtask_tb_link_queue__DOT__link_counter__945__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__946__address;
    __Vtask_tb_link_queue__DOT__link_read__946__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__946__data;
    __Vtask_tb_link_queue__DOT__link_read__946__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__946__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__946__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__947__far;
    __Vtask_tb_link_queue__DOT__link_counter__947__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__947__offset;
    __Vtask_tb_link_queue__DOT__link_counter__947__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__947__total;
    __Vtask_tb_link_queue__DOT__link_counter__947__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__947__value;
    __Vtask_tb_link_queue__DOT__link_counter__947__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__948__address;
    __Vtask_tb_link_queue__DOT__link_read__948__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__948__data;
    __Vtask_tb_link_queue__DOT__link_read__948__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__948__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__948__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__949__far;
    __Vtask_tb_link_queue__DOT__link_counter__949__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__949__offset;
    __Vtask_tb_link_queue__DOT__link_counter__949__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__949__total;
    __Vtask_tb_link_queue__DOT__link_counter__949__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__949__value;
    __Vtask_tb_link_queue__DOT__link_counter__949__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__950__address;
    __Vtask_tb_link_queue__DOT__link_read__950__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__950__data;
    __Vtask_tb_link_queue__DOT__link_read__950__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__950__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__950__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__951__far;
    __Vtask_tb_link_queue__DOT__link_counter__951__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__951__offset;
    __Vtask_tb_link_queue__DOT__link_counter__951__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__951__total;
    __Vtask_tb_link_queue__DOT__link_counter__951__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__951__value;
    __Vtask_tb_link_queue__DOT__link_counter__951__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__952__address;
    __Vtask_tb_link_queue__DOT__link_read__952__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__952__data;
    __Vtask_tb_link_queue__DOT__link_read__952__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__952__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__952__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vfunc_tb_link_queue__DOT__selected__954__Vfuncout;
    __Vfunc_tb_link_queue__DOT__selected__954__Vfuncout = 0;
    VlUnpacked<IData/*31:0*/, 2> __Vtask_tb_link_queue__DOT__test_time_messages__955__sent;
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[__Vi0] = 0;
    }
    VlUnpacked<IData/*31:0*/, 2> __Vtask_tb_link_queue__DOT__test_time_messages__955__received;
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[__Vi0] = 0;
    }
    VlUnpacked<IData/*31:0*/, 2> __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged;
    for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[__Vi0] = 0;
    }
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__test_time_messages__955__left;
    __Vtask_tb_link_queue__DOT__test_time_messages__955__left = 0;
    VlQueue<VlWide<4>/*127:0*/> __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0;
    VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.atDefault().data());
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__start_all__957__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2;
    __Vtask_tb_link_queue__DOT__start_all__957__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__958__limit_us;
    __Vtask_tb_link_queue__DOT__wait_traffic__958__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__t;
    __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__t = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done;
    __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__limit_us;
    __Vtask_tb_link_queue__DOT__drain__959__limit_us = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t;
    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered;
    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3;
    __Vtask_tb_link_queue__DOT__drain__959__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id;
    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q;
    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__value;
    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__missing;
    __Vtask_tb_link_queue__DOT__drain__959__missing = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__drain__959__lost;
    __Vtask_tb_link_queue__DOT__drain__959__lost = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__963__address;
    __Vtask_tb_link_queue__DOT__core_read__963__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__963__data;
    __Vtask_tb_link_queue__DOT__core_read__963__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__964__write;
    __Vtask_tb_link_queue__DOT__core_access__964__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__964__address;
    __Vtask_tb_link_queue__DOT__core_access__964__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__964__write_data;
    __Vtask_tb_link_queue__DOT__core_access__964__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__964__data;
    __Vtask_tb_link_queue__DOT__core_access__964__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__964__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__964__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__966__clear;
    __Vtask_tb_link_queue__DOT__snapshot_all__966__clear = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__snapshot_all__966__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0;
    __Vtask_tb_link_queue__DOT__snapshot_all__966__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__967__far;
    __Vtask_tb_link_queue__DOT__link_counter__967__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__967__offset;
    __Vtask_tb_link_queue__DOT__link_counter__967__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__967__total;
    __Vtask_tb_link_queue__DOT__link_counter__967__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__967__value;
    __Vtask_tb_link_queue__DOT__link_counter__967__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__968__address;
    __Vtask_tb_link_queue__DOT__link_read__968__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__968__data;
    __Vtask_tb_link_queue__DOT__link_read__968__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__968__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__968__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__969__far;
    __Vtask_tb_link_queue__DOT__link_counter__969__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__969__offset;
    __Vtask_tb_link_queue__DOT__link_counter__969__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__969__total;
    __Vtask_tb_link_queue__DOT__link_counter__969__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__969__value;
    __Vtask_tb_link_queue__DOT__link_counter__969__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__970__address;
    __Vtask_tb_link_queue__DOT__link_read__970__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__970__data;
    __Vtask_tb_link_queue__DOT__link_read__970__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__970__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__970__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__971__far;
    __Vtask_tb_link_queue__DOT__link_counter__971__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__971__offset;
    __Vtask_tb_link_queue__DOT__link_counter__971__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__971__total;
    __Vtask_tb_link_queue__DOT__link_counter__971__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__971__value;
    __Vtask_tb_link_queue__DOT__link_counter__971__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__972__address;
    __Vtask_tb_link_queue__DOT__link_read__972__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__972__data;
    __Vtask_tb_link_queue__DOT__link_read__972__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__972__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__972__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__973__far;
    __Vtask_tb_link_queue__DOT__link_counter__973__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__973__offset;
    __Vtask_tb_link_queue__DOT__link_counter__973__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__973__total;
    __Vtask_tb_link_queue__DOT__link_counter__973__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__973__value;
    __Vtask_tb_link_queue__DOT__link_counter__973__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__974__address;
    __Vtask_tb_link_queue__DOT__link_read__974__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__974__data;
    __Vtask_tb_link_queue__DOT__link_read__974__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__974__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__974__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__975__far;
    __Vtask_tb_link_queue__DOT__link_counter__975__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__975__offset;
    __Vtask_tb_link_queue__DOT__link_counter__975__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__975__total;
    __Vtask_tb_link_queue__DOT__link_counter__975__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__975__value;
    __Vtask_tb_link_queue__DOT__link_counter__975__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__976__address;
    __Vtask_tb_link_queue__DOT__link_read__976__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__976__data;
    __Vtask_tb_link_queue__DOT__link_read__976__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__976__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__976__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__977__far;
    __Vtask_tb_link_queue__DOT__link_counter__977__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__977__offset;
    __Vtask_tb_link_queue__DOT__link_counter__977__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__977__total;
    __Vtask_tb_link_queue__DOT__link_counter__977__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__977__value;
    __Vtask_tb_link_queue__DOT__link_counter__977__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__978__address;
    __Vtask_tb_link_queue__DOT__link_read__978__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__978__data;
    __Vtask_tb_link_queue__DOT__link_read__978__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__978__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__978__unnamedblk15__DOT__cycle = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__979__offset;
    __Vtask_tb_link_queue__DOT__queue_counter__979__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__queue_counter__979__total;
    __Vtask_tb_link_queue__DOT__queue_counter__979__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l;
    __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__queue_counter__979__value;
    __Vtask_tb_link_queue__DOT__queue_counter__979__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_read__980__address;
    __Vtask_tb_link_queue__DOT__core_read__980__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_read__980__data;
    __Vtask_tb_link_queue__DOT__core_read__980__data = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__core_access__981__write;
    __Vtask_tb_link_queue__DOT__core_access__981__write = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__core_access__981__address;
    __Vtask_tb_link_queue__DOT__core_access__981__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__981__write_data;
    __Vtask_tb_link_queue__DOT__core_access__981__write_data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__981__data;
    __Vtask_tb_link_queue__DOT__core_access__981__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__core_access__981__unnamedblk13__DOT__cycle;
    __Vtask_tb_link_queue__DOT__core_access__981__unnamedblk13__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__982__far;
    __Vtask_tb_link_queue__DOT__link_counter__982__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__982__offset;
    __Vtask_tb_link_queue__DOT__link_counter__982__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__982__total;
    __Vtask_tb_link_queue__DOT__link_counter__982__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__982__value;
    __Vtask_tb_link_queue__DOT__link_counter__982__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__983__address;
    __Vtask_tb_link_queue__DOT__link_read__983__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__983__data;
    __Vtask_tb_link_queue__DOT__link_read__983__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__983__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__983__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__984__far;
    __Vtask_tb_link_queue__DOT__link_counter__984__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__984__offset;
    __Vtask_tb_link_queue__DOT__link_counter__984__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__984__total;
    __Vtask_tb_link_queue__DOT__link_counter__984__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__984__value;
    __Vtask_tb_link_queue__DOT__link_counter__984__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__985__address;
    __Vtask_tb_link_queue__DOT__link_read__985__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__985__data;
    __Vtask_tb_link_queue__DOT__link_read__985__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__985__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__985__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__986__far;
    __Vtask_tb_link_queue__DOT__link_counter__986__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__986__offset;
    __Vtask_tb_link_queue__DOT__link_counter__986__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__986__total;
    __Vtask_tb_link_queue__DOT__link_counter__986__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__986__value;
    __Vtask_tb_link_queue__DOT__link_counter__986__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__987__address;
    __Vtask_tb_link_queue__DOT__link_read__987__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__987__data;
    __Vtask_tb_link_queue__DOT__link_read__987__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__987__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__987__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__988__far;
    __Vtask_tb_link_queue__DOT__link_counter__988__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__988__offset;
    __Vtask_tb_link_queue__DOT__link_counter__988__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__988__total;
    __Vtask_tb_link_queue__DOT__link_counter__988__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__988__value;
    __Vtask_tb_link_queue__DOT__link_counter__988__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__989__address;
    __Vtask_tb_link_queue__DOT__link_read__989__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__989__data;
    __Vtask_tb_link_queue__DOT__link_read__989__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__989__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__989__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__990__far;
    __Vtask_tb_link_queue__DOT__link_counter__990__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__990__offset;
    __Vtask_tb_link_queue__DOT__link_counter__990__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__990__total;
    __Vtask_tb_link_queue__DOT__link_counter__990__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__990__value;
    __Vtask_tb_link_queue__DOT__link_counter__990__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__991__address;
    __Vtask_tb_link_queue__DOT__link_read__991__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__991__data;
    __Vtask_tb_link_queue__DOT__link_read__991__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__991__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__991__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__link_counter__992__far;
    __Vtask_tb_link_queue__DOT__link_counter__992__far = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__992__offset;
    __Vtask_tb_link_queue__DOT__link_counter__992__offset = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__link_counter__992__total;
    __Vtask_tb_link_queue__DOT__link_counter__992__total = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l;
    __Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_counter__992__value;
    __Vtask_tb_link_queue__DOT__link_counter__992__value = 0;
    SData/*15:0*/ __Vtask_tb_link_queue__DOT__link_read__993__address;
    __Vtask_tb_link_queue__DOT__link_read__993__address = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__993__data;
    __Vtask_tb_link_queue__DOT__link_read__993__data = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__link_read__993__unnamedblk15__DOT__cycle;
    __Vtask_tb_link_queue__DOT__link_read__993__unnamedblk15__DOT__cycle = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__994__condition;
    __Vtask_tb_link_queue__DOT__expect_that__994__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__996__condition;
    __Vtask_tb_link_queue__DOT__expect_that__996__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__998__condition;
    __Vtask_tb_link_queue__DOT__expect_that__998__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__1000__condition;
    __Vtask_tb_link_queue__DOT__expect_that__1000__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__1002__condition;
    __Vtask_tb_link_queue__DOT__expect_that__1002__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__1004__condition;
    __Vtask_tb_link_queue__DOT__expect_that__1004__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__1006__condition;
    __Vtask_tb_link_queue__DOT__expect_that__1006__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__1008__condition;
    __Vtask_tb_link_queue__DOT__expect_that__1008__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__1010__condition;
    __Vtask_tb_link_queue__DOT__expect_that__1010__condition = 0;
    CData/*0:0*/ __Vtask_tb_link_queue__DOT__expect_that__1012__condition;
    __Vtask_tb_link_queue__DOT__expect_that__1012__condition = 0;
    // Body
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__869__name = "two_way_replay_phases"s;
                        __Vfunc_tb_link_queue__DOT__selected__869__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__869__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__869__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__869__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__869__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__869__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__869__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__total = 0U;
        VL_WRITEF_NX("TEST two_way_replay_phases\n",0);
        __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__total = 0U;
        __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset = 0U;
        __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset = 0U;
        while (VL_GTS_III(32, 0x00000028U, __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset)) {
            co_await vlSelfRef.__VdlySched.delay((0x00000000000003e8ULL 
                                                  * 
                                                  (VL_MODDIV_QQQ(64, 
                                                                 (0x0000000000000028ULL 
                                                                  - 
                                                                  VL_MODDIV_QQQ(64, (QData)(VL_TIME_UNITED_Q(1000)), 0x0000000000000028ULL)), 0x0000000000000028ULL) 
                                                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset)))), 
                                                 nullptr, 
                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                 393);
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
            vlSelfRef.tb_link_queue__DOT__corrupt_reverse = 0x000005dcU;
            vlSelfRef.tb_link_queue__DOT__source_gap = 4U;
            vlSelfRef.tb_link_queue__DOT__reverse_gap = 0x0000000cU;
            __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.clear();
            VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.atDefault().data());
            __Vtask_tb_link_queue__DOT__start_all__873__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
            vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
            vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
            vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
            vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
            vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
            __Vtask_tb_link_queue__DOT__start_all__873__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
            while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__873__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1083);
                __Vtask_tb_link_queue__DOT__start_all__873__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                    = (__Vtask_tb_link_queue__DOT__start_all__873__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
            __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
                = __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
                = __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
                = __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
                = __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
                = __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
                = __Vtask_tb_link_queue__DOT__start_all__873____Vlvbound_h78e61144__0;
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
            vlSelfRef.tb_link_queue__DOT__cells_to_send = 0x000005dcU;
            vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0x000001f4U;
            __Vtask_tb_link_queue__DOT__drain__874__limit_us = 0x00000fa0U;
            __Vtask_tb_link_queue__DOT__drain__874__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
            __Vtask_tb_link_queue__DOT__drain__874__missing = 0U;
            __Vtask_tb_link_queue__DOT__drain__874__lost = 0U;
            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t = 0U;
            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t = 0U;
            {
                while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t, 
                                  VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__874__limit_us))) {
                    Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                         "@(posedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(posedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         1139);
                    if (((vlSelfRef.tb_link_queue__DOT__next_id 
                          == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                         & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                        __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                        __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                        __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                        __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                                = (__Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                                   + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                        }
                        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                        }
                        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                        }
                        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                        }
                        if ((__Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                             == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                                 - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                            goto __Vlabel0;
                        }
                    }
                    __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__874__unnamedblk27__DOT__t);
                }
                __Vlabel0: ;
            }
            __Vtask_tb_link_queue__DOT__drain__874__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
            while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__874__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1148);
                __Vtask_tb_link_queue__DOT__drain__874__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                    = (__Vtask_tb_link_queue__DOT__drain__874__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                       - (IData)(1U));
            }
            __Vtask_tb_link_queue__DOT__drain__874__missing = 0U;
            __Vtask_tb_link_queue__DOT__drain__874__lost = 0U;
            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id = 0U;
            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id = 0U;
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
                if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id))) {
                    if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                        __Vtask_tb_link_queue__DOT__drain__874__lost 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__874__lost);
                    } else {
                        if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__874__missing)) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__875__message 
                                = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__875__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        }
                        __Vtask_tb_link_queue__DOT__drain__874__missing 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__874__missing);
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__874__unnamedblk31__DOT__id);
            }
            if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__874__lost)))) {
                VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                             32,__Vtask_tb_link_queue__DOT__drain__874__lost);
            }
            if ((vlSelfRef.tb_link_queue__DOT__next_id 
                 != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__876__message 
                    = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                       32,vlSelfRef.tb_link_queue__DOT__next_id,
                                       32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__876__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                 != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__877__message 
                    = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__877__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                 != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__877__message 
                    = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__877__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                 != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__877__message 
                    = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__877__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q = 0U;
            __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q = 0U;
            while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q)) {
                __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
                vlSelfRef.__Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
                vlSelfRef.__Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__side 
                    = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q)
                                           ? 0x6e656172U
                                           : 0x00666172U));
                __Vtask_tb_link_queue__DOT__core_read__878__address 
                    = (0x0000ffffU & ((IData)(0x0410U) 
                                      + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q)));
                __Vtask_tb_link_queue__DOT__core_read__878__data = 0;
                __Vtask_tb_link_queue__DOT__core_access__879__write_data = 0U;
                __Vtask_tb_link_queue__DOT__core_access__879__address 
                    = __Vtask_tb_link_queue__DOT__core_read__878__address;
                __Vtask_tb_link_queue__DOT__core_access__879__write = 0U;
                __Vtask_tb_link_queue__DOT__core_access__879__data = 0;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     932);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
                vlSelfRef.tb_link_queue__DOT__core_reg_write 
                    = __Vtask_tb_link_queue__DOT__core_access__879__write;
                vlSelfRef.tb_link_queue__DOT__core_reg_address 
                    = __Vtask_tb_link_queue__DOT__core_access__879__address;
                vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                    = __Vtask_tb_link_queue__DOT__core_access__879__write_data;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     937);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__core_access__879__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__core_access__879__unnamedblk13__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__core_access__879__unnamedblk13__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__879__unnamedblk13__DOT__cycle)) {
                        if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                            | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                            __Vtask_tb_link_queue__DOT__core_access__879__data = 0U;
                            __Vtask_tb_link_queue__DOT__core_access__879__data 
                                = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__core_access__879__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__879__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__core_access__879__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__879__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__core_access__879__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__879__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__core_access__879__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__879__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__core_access__879__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__879__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                            __Vtask_tb_link_queue__DOT__core_access__879__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__879__data 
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
                        __Vtask_tb_link_queue__DOT__core_access__879__unnamedblk13__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__879__unnamedblk13__DOT__cycle);
                    }
                    __Vlabel1: ;
                }
                __Vtask_tb_link_queue__DOT__core_read__878__data 
                    = __Vtask_tb_link_queue__DOT__core_access__879__data;
                __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__value 
                    = __Vtask_tb_link_queue__DOT__core_read__878__data;
                if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                    vlSelfRef.__Vtask_tb_link_queue__DOT__error__880__message 
                        = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                           -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                           32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q, (IData)(3U)),
                                           7,(0x0000007fU 
                                              & __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                           7,(0x0000007fU 
                                              & (__Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                                 >> 8U))) ;
                    if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                        VL_WRITEF_NX("  error at %0t: %@\n",0,
                                     64,VL_TIME_UNITED_Q(1000),
                                     -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__880__message));
                    }
                    vlSelfRef.tb_link_queue__DOT__errors 
                        = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                }
                __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__874__unnamedblk33__DOT__q);
            }
            __Vtask_tb_link_queue__DOT__snapshot_all__881__clear = 0U;
            __Vtask_tb_link_queue__DOT__snapshot_all__881__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 978);
            vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
            vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
                = __Vtask_tb_link_queue__DOT__snapshot_all__881__clear;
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
                = __Vtask_tb_link_queue__DOT__snapshot_all__881__clear;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 987);
            vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
            vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
            __Vtask_tb_link_queue__DOT__snapshot_all__881__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
            while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__881__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     991);
                __Vtask_tb_link_queue__DOT__snapshot_all__881__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                    = (__Vtask_tb_link_queue__DOT__snapshot_all__881__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                       - (IData)(1U));
            }
            __Vtask_tb_link_queue__DOT__link_counter__882__offset = 8U;
            __Vtask_tb_link_queue__DOT__link_counter__882__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__882__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__882__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__882__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__883__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__882__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__882__offset)));
                __Vtask_tb_link_queue__DOT__link_read__883__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__883__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__883__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__883__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__883__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__883__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__883__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__883__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__883__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__883__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__883__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__883__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__883__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__883__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__883__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__883__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__883__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__883__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__883__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__883__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel2: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__882__value 
                    = __Vtask_tb_link_queue__DOT__link_read__883__data;
                __Vtask_tb_link_queue__DOT__link_counter__882__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__882__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__882__value)));
                __Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__882__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__frames_sent 
                = __Vtask_tb_link_queue__DOT__link_counter__882__total;
            __Vtask_tb_link_queue__DOT__link_counter__884__offset = 9U;
            __Vtask_tb_link_queue__DOT__link_counter__884__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__884__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__884__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__884__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__885__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__884__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__884__offset)));
                __Vtask_tb_link_queue__DOT__link_read__885__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__885__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__885__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__885__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__885__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__885__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__885__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__885__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__885__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__885__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__885__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__885__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__885__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__885__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__885__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__885__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__885__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__885__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__885__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__885__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel3: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__884__value 
                    = __Vtask_tb_link_queue__DOT__link_read__885__data;
                __Vtask_tb_link_queue__DOT__link_counter__884__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__884__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__884__value)));
                __Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__884__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__frames_received 
                = __Vtask_tb_link_queue__DOT__link_counter__884__total;
            __Vtask_tb_link_queue__DOT__link_counter__886__offset = 0x0000000aU;
            __Vtask_tb_link_queue__DOT__link_counter__886__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__886__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__886__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__886__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__887__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__886__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__886__offset)));
                __Vtask_tb_link_queue__DOT__link_read__887__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__887__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__887__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__887__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__887__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__887__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__887__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__887__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__887__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__887__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__887__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__887__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__887__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__887__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__887__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__887__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__887__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__887__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__887__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__887__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel4: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__886__value 
                    = __Vtask_tb_link_queue__DOT__link_read__887__data;
                __Vtask_tb_link_queue__DOT__link_counter__886__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__886__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__886__value)));
                __Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__886__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__crc_errors 
                = __Vtask_tb_link_queue__DOT__link_counter__886__total;
            __Vtask_tb_link_queue__DOT__link_counter__888__offset = 0x0000000cU;
            __Vtask_tb_link_queue__DOT__link_counter__888__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__888__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__888__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__888__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__889__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__888__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__888__offset)));
                __Vtask_tb_link_queue__DOT__link_read__889__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__889__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__889__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__889__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__889__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__889__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__889__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__889__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__889__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__889__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__889__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__889__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__889__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__889__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__889__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__889__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__889__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__889__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__889__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__889__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel5: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__888__value 
                    = __Vtask_tb_link_queue__DOT__link_read__889__data;
                __Vtask_tb_link_queue__DOT__link_counter__888__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__888__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__888__value)));
                __Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__888__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__sequence_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__888__total;
            __Vtask_tb_link_queue__DOT__link_counter__890__offset = 0x0000000dU;
            __Vtask_tb_link_queue__DOT__link_counter__890__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__890__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__890__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__890__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__891__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__890__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__890__offset)));
                __Vtask_tb_link_queue__DOT__link_read__891__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__891__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__891__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__891__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__891__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__891__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__891__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__891__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__891__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__891__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__891__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__891__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__891__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__891__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__891__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__891__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__891__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__891__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__891__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__891__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel6: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__890__value 
                    = __Vtask_tb_link_queue__DOT__link_read__891__data;
                __Vtask_tb_link_queue__DOT__link_counter__890__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__890__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__890__value)));
                __Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__890__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__full_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__890__total;
            __Vtask_tb_link_queue__DOT__link_counter__892__offset = 0x0000000eU;
            __Vtask_tb_link_queue__DOT__link_counter__892__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__892__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__892__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__892__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__893__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__892__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__892__offset)));
                __Vtask_tb_link_queue__DOT__link_read__893__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__893__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__893__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__893__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__893__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__893__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__893__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__893__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__893__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__893__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__893__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__893__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__893__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__893__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__893__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__893__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__893__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__893__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__893__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__893__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel7: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__892__value 
                    = __Vtask_tb_link_queue__DOT__link_read__893__data;
                __Vtask_tb_link_queue__DOT__link_counter__892__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__892__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__892__value)));
                __Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__892__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__892__total;
            __Vtask_tb_link_queue__DOT__queue_counter__894__offset = 0x00000011U;
            __Vtask_tb_link_queue__DOT__queue_counter__894__total = 0ULL;
            __Vtask_tb_link_queue__DOT__queue_counter__894__value = 0;
            __Vtask_tb_link_queue__DOT__queue_counter__894__total = 0ULL;
            __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l)) {
                __Vtask_tb_link_queue__DOT__core_read__895__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l) 
                                         + __Vtask_tb_link_queue__DOT__queue_counter__894__offset)));
                __Vtask_tb_link_queue__DOT__core_read__895__data = 0;
                __Vtask_tb_link_queue__DOT__core_access__896__write_data = 0U;
                __Vtask_tb_link_queue__DOT__core_access__896__address 
                    = __Vtask_tb_link_queue__DOT__core_read__895__address;
                __Vtask_tb_link_queue__DOT__core_access__896__write = 0U;
                __Vtask_tb_link_queue__DOT__core_access__896__data = 0;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     932);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
                vlSelfRef.tb_link_queue__DOT__core_reg_write 
                    = __Vtask_tb_link_queue__DOT__core_access__896__write;
                vlSelfRef.tb_link_queue__DOT__core_reg_address 
                    = __Vtask_tb_link_queue__DOT__core_access__896__address;
                vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                    = __Vtask_tb_link_queue__DOT__core_access__896__write_data;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     937);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__core_access__896__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__core_access__896__unnamedblk13__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__core_access__896__unnamedblk13__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__896__unnamedblk13__DOT__cycle)) {
                        if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                            | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                            __Vtask_tb_link_queue__DOT__core_access__896__data = 0U;
                            __Vtask_tb_link_queue__DOT__core_access__896__data 
                                = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__core_access__896__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__896__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__core_access__896__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__896__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__core_access__896__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__896__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__core_access__896__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__896__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__core_access__896__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__896__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                            __Vtask_tb_link_queue__DOT__core_access__896__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__896__data 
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
                        __Vtask_tb_link_queue__DOT__core_access__896__unnamedblk13__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__896__unnamedblk13__DOT__cycle);
                    }
                    __Vlabel8: ;
                }
                __Vtask_tb_link_queue__DOT__core_read__895__data 
                    = __Vtask_tb_link_queue__DOT__core_access__896__data;
                __Vtask_tb_link_queue__DOT__queue_counter__894__value 
                    = __Vtask_tb_link_queue__DOT__core_read__895__data;
                __Vtask_tb_link_queue__DOT__queue_counter__894__total 
                    = (__Vtask_tb_link_queue__DOT__queue_counter__894__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__894__value)));
                __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__894__unnamedblk18__DOT__l);
            }
            __Vtask_tb_link_queue__DOT__link_counter__897__offset = 8U;
            __Vtask_tb_link_queue__DOT__link_counter__897__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__897__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__897__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__897__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__898__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__897__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__897__offset)));
                __Vtask_tb_link_queue__DOT__link_read__898__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__898__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__898__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__898__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__898__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__898__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__898__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__898__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__898__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__898__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__898__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__898__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__898__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__898__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__898__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__898__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__898__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__898__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__898__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__898__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel9: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__897__value 
                    = __Vtask_tb_link_queue__DOT__link_read__898__data;
                __Vtask_tb_link_queue__DOT__link_counter__897__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__897__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__897__value)));
                __Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__897__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
                = __Vtask_tb_link_queue__DOT__link_counter__897__total;
            __Vtask_tb_link_queue__DOT__link_counter__899__offset = 9U;
            __Vtask_tb_link_queue__DOT__link_counter__899__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__899__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__899__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__899__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__900__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__899__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__899__offset)));
                __Vtask_tb_link_queue__DOT__link_read__900__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__900__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__900__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__900__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__900__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__900__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__900__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__900__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__900__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__900__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__900__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__900__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__900__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__900__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__900__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__900__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__900__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__900__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__900__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__900__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel10: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__899__value 
                    = __Vtask_tb_link_queue__DOT__link_read__900__data;
                __Vtask_tb_link_queue__DOT__link_counter__899__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__899__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__899__value)));
                __Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__899__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
                = __Vtask_tb_link_queue__DOT__link_counter__899__total;
            __Vtask_tb_link_queue__DOT__link_counter__901__offset = 0x0000000aU;
            __Vtask_tb_link_queue__DOT__link_counter__901__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__901__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__901__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__901__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__902__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__901__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__901__offset)));
                __Vtask_tb_link_queue__DOT__link_read__902__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__902__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__902__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__902__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__902__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__902__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__902__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__902__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__902__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__902__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__902__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__902__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__902__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__902__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__902__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__902__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__902__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__902__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__902__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__902__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel11: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__901__value 
                    = __Vtask_tb_link_queue__DOT__link_read__902__data;
                __Vtask_tb_link_queue__DOT__link_counter__901__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__901__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__901__value)));
                __Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__901__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
                = __Vtask_tb_link_queue__DOT__link_counter__901__total;
            __Vtask_tb_link_queue__DOT__link_counter__903__offset = 0x0000000cU;
            __Vtask_tb_link_queue__DOT__link_counter__903__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__903__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__903__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__903__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__904__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__903__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__903__offset)));
                __Vtask_tb_link_queue__DOT__link_read__904__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__904__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__904__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__904__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__904__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__904__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__904__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__904__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__904__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__904__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__904__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__904__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__904__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__904__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__904__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__904__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__904__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__904__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__904__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__904__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel12: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__903__value 
                    = __Vtask_tb_link_queue__DOT__link_read__904__data;
                __Vtask_tb_link_queue__DOT__link_counter__903__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__903__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__903__value)));
                __Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__903__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__903__total;
            __Vtask_tb_link_queue__DOT__link_counter__905__offset = 0x0000000dU;
            __Vtask_tb_link_queue__DOT__link_counter__905__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__905__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__905__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__905__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__906__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__905__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__905__offset)));
                __Vtask_tb_link_queue__DOT__link_read__906__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__906__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__906__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__906__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__906__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__906__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__906__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__906__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__906__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__906__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__906__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__906__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__906__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__906__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__906__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__906__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__906__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__906__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__906__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__906__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel13: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__905__value 
                    = __Vtask_tb_link_queue__DOT__link_read__906__data;
                __Vtask_tb_link_queue__DOT__link_counter__905__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__905__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__905__value)));
                __Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__905__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__905__total;
            __Vtask_tb_link_queue__DOT__link_counter__907__offset = 0x0000000eU;
            __Vtask_tb_link_queue__DOT__link_counter__907__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__907__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__907__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__907__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__908__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__907__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__907__offset)));
                __Vtask_tb_link_queue__DOT__link_read__908__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__908__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__908__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__908__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__908__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__908__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__908__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__908__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__908__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__908__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__908__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__908__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__908__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__908__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__908__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__908__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__908__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__908__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__908__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__908__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel14: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__907__value 
                    = __Vtask_tb_link_queue__DOT__link_read__908__data;
                __Vtask_tb_link_queue__DOT__link_counter__907__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__907__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__907__value)));
                __Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__907__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_replays 
                = __Vtask_tb_link_queue__DOT__link_counter__907__total;
            vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__909__message = "no replay counted in one direction"s;
            __Vtask_tb_link_queue__DOT__expect_that__909__condition 
                = (VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__replays) 
                   & VL_LTS_IQQ(64, 0ULL, vlSelfRef.tb_link_queue__DOT__reverse_replays));
            if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__909__condition)))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__910__message 
                    = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__909__message;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__910__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__911__message = "duplicates without a link loss"s;
            __Vtask_tb_link_queue__DOT__expect_that__911__condition 
                = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
            if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__911__condition)))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__912__message 
                    = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__911__message;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__912__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  %0d errors from phase %0d ns\n",0,
                             32,vlSelfRef.tb_link_queue__DOT__errors,
                             32,__Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset);
            }
            __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__total 
                = (__Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__total 
                   + vlSelfRef.tb_link_queue__DOT__errors);
            __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset 
                = ((IData)(4U) + __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__unnamedblk44__DOT__offset);
        }
        vlSelfRef.tb_link_queue__DOT__errors = __Vtask_tb_link_queue__DOT__test_two_way_replay_phases__870__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__913__name = "two_way_replay_phases"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__913__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__913__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__914__name = "replay_ack_race"s;
                        __Vfunc_tb_link_queue__DOT__selected__914__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__914__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__914__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__914__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__914__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__914__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__914__Vfuncout))))) {
        __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__total = 0U;
        VL_WRITEF_NX("TEST replay_ack_race\n",0);
        __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__total = 0U;
        __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay = 0U;
        __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay = 0x000000aaU;
        while (VL_GTES_III(32, 0x000000d7U, __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay)) {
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
            vlSelfRef.tb_link_queue__DOT__line_delay 
                = __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay;
            vlSelfRef.tb_link_queue__DOT__header_checks = 0U;
            __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.clear();
            VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.atDefault().data());
            __Vtask_tb_link_queue__DOT__start_all__917__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
            vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
            vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
            vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
            vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
            vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
            __Vtask_tb_link_queue__DOT__start_all__917__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
            while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__917__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1083);
                __Vtask_tb_link_queue__DOT__start_all__917__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                    = (__Vtask_tb_link_queue__DOT__start_all__917__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
            __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
                = __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
                = __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
                = __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
                = __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
                = __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0;
            vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
            vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
            __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0.clear();
            vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
                = __Vtask_tb_link_queue__DOT__start_all__917____Vlvbound_h78e61144__0;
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
            vlSelfRef.tb_link_queue__DOT__cells_to_send = 1U;
            while ((1U != vlSelfRef.tb_link_queue__DOT__next_id)) {
                Vtb_link_queue___024root____VbeforeTrig_hfa23b85d__0(vlSelf, 
                                                                     "@( (32'sh1 == tb_link_queue.next_id))");
                co_await vlSelfRef.__VtrigSched_hfa23b85d__0.trigger(1U, 
                                                                     nullptr, 
                                                                     "@( (32'sh1 == tb_link_queue.next_id))", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                     417);
            }
            co_await vlSelfRef.__VdlySched.delay(0x0000000000b71b00ULL, 
                                                 nullptr, 
                                                 "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                 418);
            vlSelfRef.tb_link_queue__DOT__cells_to_send = 7U;
            __Vtask_tb_link_queue__DOT__drain__918__limit_us = 0x00000064U;
            __Vtask_tb_link_queue__DOT__drain__918__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
            __Vtask_tb_link_queue__DOT__drain__918__missing = 0U;
            __Vtask_tb_link_queue__DOT__drain__918__lost = 0U;
            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t = 0U;
            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t = 0U;
            {
                while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t, 
                                  VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__918__limit_us))) {
                    Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                         "@(posedge tb_link_queue.core_clk)");
                    co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                         nullptr, 
                                                                         "@(posedge tb_link_queue.core_clk)", 
                                                                         "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                         1139);
                    if (((vlSelfRef.tb_link_queue__DOT__next_id 
                          == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                         & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                        __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                        __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                        __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                        __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                                = (__Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                                   + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                        }
                        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                        }
                        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                        }
                        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                        }
                        if ((__Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                             == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                                 - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                            goto __Vlabel15;
                        }
                    }
                    __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__918__unnamedblk27__DOT__t);
                }
                __Vlabel15: ;
            }
            __Vtask_tb_link_queue__DOT__drain__918__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
            while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__918__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1148);
                __Vtask_tb_link_queue__DOT__drain__918__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                    = (__Vtask_tb_link_queue__DOT__drain__918__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                       - (IData)(1U));
            }
            __Vtask_tb_link_queue__DOT__drain__918__missing = 0U;
            __Vtask_tb_link_queue__DOT__drain__918__lost = 0U;
            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id = 0U;
            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id = 0U;
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
                if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id))) {
                    if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                        __Vtask_tb_link_queue__DOT__drain__918__lost 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__918__lost);
                    } else {
                        if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__918__missing)) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__919__message 
                                = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__919__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        }
                        __Vtask_tb_link_queue__DOT__drain__918__missing 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__918__missing);
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__918__unnamedblk31__DOT__id);
            }
            if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__918__lost)))) {
                VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                             32,__Vtask_tb_link_queue__DOT__drain__918__lost);
            }
            if ((vlSelfRef.tb_link_queue__DOT__next_id 
                 != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__920__message 
                    = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                       32,vlSelfRef.tb_link_queue__DOT__next_id,
                                       32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__920__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                 != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__921__message 
                    = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__921__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                 != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__921__message 
                    = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__921__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                 != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__921__message 
                    = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                       32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__921__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q = 0U;
            __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q = 0U;
            while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q)) {
                __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
                vlSelfRef.__Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
                vlSelfRef.__Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__side 
                    = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q)
                                           ? 0x6e656172U
                                           : 0x00666172U));
                __Vtask_tb_link_queue__DOT__core_read__922__address 
                    = (0x0000ffffU & ((IData)(0x0410U) 
                                      + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q)));
                __Vtask_tb_link_queue__DOT__core_read__922__data = 0;
                __Vtask_tb_link_queue__DOT__core_access__923__write_data = 0U;
                __Vtask_tb_link_queue__DOT__core_access__923__address 
                    = __Vtask_tb_link_queue__DOT__core_read__922__address;
                __Vtask_tb_link_queue__DOT__core_access__923__write = 0U;
                __Vtask_tb_link_queue__DOT__core_access__923__data = 0;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     932);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
                vlSelfRef.tb_link_queue__DOT__core_reg_write 
                    = __Vtask_tb_link_queue__DOT__core_access__923__write;
                vlSelfRef.tb_link_queue__DOT__core_reg_address 
                    = __Vtask_tb_link_queue__DOT__core_access__923__address;
                vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                    = __Vtask_tb_link_queue__DOT__core_access__923__write_data;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     937);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__core_access__923__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__core_access__923__unnamedblk13__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__core_access__923__unnamedblk13__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__923__unnamedblk13__DOT__cycle)) {
                        if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                            | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                            __Vtask_tb_link_queue__DOT__core_access__923__data = 0U;
                            __Vtask_tb_link_queue__DOT__core_access__923__data 
                                = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__core_access__923__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__923__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__core_access__923__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__923__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__core_access__923__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__923__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__core_access__923__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__923__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__core_access__923__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__923__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                            __Vtask_tb_link_queue__DOT__core_access__923__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__923__data 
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
                        __Vtask_tb_link_queue__DOT__core_access__923__unnamedblk13__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__923__unnamedblk13__DOT__cycle);
                    }
                    __Vlabel16: ;
                }
                __Vtask_tb_link_queue__DOT__core_read__922__data 
                    = __Vtask_tb_link_queue__DOT__core_access__923__data;
                __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__value 
                    = __Vtask_tb_link_queue__DOT__core_read__922__data;
                if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                    vlSelfRef.__Vtask_tb_link_queue__DOT__error__924__message 
                        = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                           -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                           32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q, (IData)(3U)),
                                           7,(0x0000007fU 
                                              & __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                           7,(0x0000007fU 
                                              & (__Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                                 >> 8U))) ;
                    if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                        VL_WRITEF_NX("  error at %0t: %@\n",0,
                                     64,VL_TIME_UNITED_Q(1000),
                                     -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__924__message));
                    }
                    vlSelfRef.tb_link_queue__DOT__errors 
                        = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                }
                __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__918__unnamedblk33__DOT__q);
            }
            __Vtask_tb_link_queue__DOT__snapshot_all__925__clear = 0U;
            __Vtask_tb_link_queue__DOT__snapshot_all__925__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 978);
            vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
            vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
                = __Vtask_tb_link_queue__DOT__snapshot_all__925__clear;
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
                = __Vtask_tb_link_queue__DOT__snapshot_all__925__clear;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 987);
            vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
            vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
            __Vtask_tb_link_queue__DOT__snapshot_all__925__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
            while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__925__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     991);
                __Vtask_tb_link_queue__DOT__snapshot_all__925__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                    = (__Vtask_tb_link_queue__DOT__snapshot_all__925__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                       - (IData)(1U));
            }
            __Vtask_tb_link_queue__DOT__link_counter__926__offset = 8U;
            __Vtask_tb_link_queue__DOT__link_counter__926__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__926__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__926__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__926__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__927__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__926__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__926__offset)));
                __Vtask_tb_link_queue__DOT__link_read__927__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__927__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__927__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__927__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__927__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__927__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__927__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__927__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__927__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__927__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__927__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__927__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__927__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__927__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__927__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__927__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__927__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__927__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__927__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__927__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel17: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__926__value 
                    = __Vtask_tb_link_queue__DOT__link_read__927__data;
                __Vtask_tb_link_queue__DOT__link_counter__926__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__926__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__926__value)));
                __Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__926__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__frames_sent 
                = __Vtask_tb_link_queue__DOT__link_counter__926__total;
            __Vtask_tb_link_queue__DOT__link_counter__928__offset = 9U;
            __Vtask_tb_link_queue__DOT__link_counter__928__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__928__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__928__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__928__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__929__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__928__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__928__offset)));
                __Vtask_tb_link_queue__DOT__link_read__929__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__929__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__929__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__929__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__929__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__929__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__929__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__929__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__929__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__929__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__929__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__929__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__929__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__929__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__929__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__929__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__929__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__929__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__929__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__929__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel18: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__928__value 
                    = __Vtask_tb_link_queue__DOT__link_read__929__data;
                __Vtask_tb_link_queue__DOT__link_counter__928__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__928__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__928__value)));
                __Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__928__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__frames_received 
                = __Vtask_tb_link_queue__DOT__link_counter__928__total;
            __Vtask_tb_link_queue__DOT__link_counter__930__offset = 0x0000000aU;
            __Vtask_tb_link_queue__DOT__link_counter__930__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__930__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__930__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__930__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__931__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__930__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__930__offset)));
                __Vtask_tb_link_queue__DOT__link_read__931__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__931__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__931__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__931__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__931__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__931__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__931__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__931__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__931__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__931__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__931__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__931__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__931__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__931__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__931__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__931__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__931__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__931__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__931__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__931__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel19: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__930__value 
                    = __Vtask_tb_link_queue__DOT__link_read__931__data;
                __Vtask_tb_link_queue__DOT__link_counter__930__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__930__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__930__value)));
                __Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__930__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__crc_errors 
                = __Vtask_tb_link_queue__DOT__link_counter__930__total;
            __Vtask_tb_link_queue__DOT__link_counter__932__offset = 0x0000000cU;
            __Vtask_tb_link_queue__DOT__link_counter__932__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__932__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__932__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__932__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__933__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__932__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__932__offset)));
                __Vtask_tb_link_queue__DOT__link_read__933__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__933__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__933__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__933__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__933__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__933__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__933__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__933__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__933__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__933__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__933__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__933__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__933__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__933__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__933__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__933__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__933__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__933__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__933__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__933__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel20: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__932__value 
                    = __Vtask_tb_link_queue__DOT__link_read__933__data;
                __Vtask_tb_link_queue__DOT__link_counter__932__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__932__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__932__value)));
                __Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__932__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__sequence_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__932__total;
            __Vtask_tb_link_queue__DOT__link_counter__934__offset = 0x0000000dU;
            __Vtask_tb_link_queue__DOT__link_counter__934__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__934__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__934__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__934__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__935__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__934__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__934__offset)));
                __Vtask_tb_link_queue__DOT__link_read__935__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__935__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__935__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__935__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__935__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__935__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__935__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__935__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__935__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__935__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__935__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__935__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__935__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__935__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__935__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__935__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__935__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__935__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__935__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__935__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel21: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__934__value 
                    = __Vtask_tb_link_queue__DOT__link_read__935__data;
                __Vtask_tb_link_queue__DOT__link_counter__934__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__934__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__934__value)));
                __Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__934__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__full_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__934__total;
            __Vtask_tb_link_queue__DOT__link_counter__936__offset = 0x0000000eU;
            __Vtask_tb_link_queue__DOT__link_counter__936__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__936__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__936__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__936__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__937__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__936__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__936__offset)));
                __Vtask_tb_link_queue__DOT__link_read__937__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__937__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__937__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__937__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__937__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__937__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__937__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__937__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__937__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__937__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__937__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__937__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__937__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__937__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__937__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__937__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__937__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__937__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__937__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__937__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel22: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__936__value 
                    = __Vtask_tb_link_queue__DOT__link_read__937__data;
                __Vtask_tb_link_queue__DOT__link_counter__936__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__936__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__936__value)));
                __Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__936__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__936__total;
            __Vtask_tb_link_queue__DOT__queue_counter__938__offset = 0x00000011U;
            __Vtask_tb_link_queue__DOT__queue_counter__938__total = 0ULL;
            __Vtask_tb_link_queue__DOT__queue_counter__938__value = 0;
            __Vtask_tb_link_queue__DOT__queue_counter__938__total = 0ULL;
            __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l)) {
                __Vtask_tb_link_queue__DOT__core_read__939__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l) 
                                         + __Vtask_tb_link_queue__DOT__queue_counter__938__offset)));
                __Vtask_tb_link_queue__DOT__core_read__939__data = 0;
                __Vtask_tb_link_queue__DOT__core_access__940__write_data = 0U;
                __Vtask_tb_link_queue__DOT__core_access__940__address 
                    = __Vtask_tb_link_queue__DOT__core_read__939__address;
                __Vtask_tb_link_queue__DOT__core_access__940__write = 0U;
                __Vtask_tb_link_queue__DOT__core_access__940__data = 0;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     932);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
                vlSelfRef.tb_link_queue__DOT__core_reg_write 
                    = __Vtask_tb_link_queue__DOT__core_access__940__write;
                vlSelfRef.tb_link_queue__DOT__core_reg_address 
                    = __Vtask_tb_link_queue__DOT__core_access__940__address;
                vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                    = __Vtask_tb_link_queue__DOT__core_access__940__write_data;
                Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     937);
                vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__core_access__940__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__core_access__940__unnamedblk13__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__core_access__940__unnamedblk13__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__940__unnamedblk13__DOT__cycle)) {
                        if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                            | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                            __Vtask_tb_link_queue__DOT__core_access__940__data = 0U;
                            __Vtask_tb_link_queue__DOT__core_access__940__data 
                                = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__core_access__940__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__940__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__core_access__940__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__940__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__core_access__940__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__940__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__core_access__940__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__940__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__core_access__940__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__940__data 
                                   | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                            __Vtask_tb_link_queue__DOT__core_access__940__data 
                                = (__Vtask_tb_link_queue__DOT__core_access__940__data 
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
                        __Vtask_tb_link_queue__DOT__core_access__940__unnamedblk13__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__940__unnamedblk13__DOT__cycle);
                    }
                    __Vlabel23: ;
                }
                __Vtask_tb_link_queue__DOT__core_read__939__data 
                    = __Vtask_tb_link_queue__DOT__core_access__940__data;
                __Vtask_tb_link_queue__DOT__queue_counter__938__value 
                    = __Vtask_tb_link_queue__DOT__core_read__939__data;
                __Vtask_tb_link_queue__DOT__queue_counter__938__total 
                    = (__Vtask_tb_link_queue__DOT__queue_counter__938__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__938__value)));
                __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__938__unnamedblk18__DOT__l);
            }
            __Vtask_tb_link_queue__DOT__link_counter__941__offset = 8U;
            __Vtask_tb_link_queue__DOT__link_counter__941__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__941__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__941__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__941__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__942__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__941__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__941__offset)));
                __Vtask_tb_link_queue__DOT__link_read__942__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__942__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__942__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__942__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__942__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__942__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__942__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__942__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__942__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__942__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__942__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__942__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__942__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__942__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__942__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__942__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__942__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__942__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__942__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__942__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel24: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__941__value 
                    = __Vtask_tb_link_queue__DOT__link_read__942__data;
                __Vtask_tb_link_queue__DOT__link_counter__941__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__941__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__941__value)));
                __Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__941__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
                = __Vtask_tb_link_queue__DOT__link_counter__941__total;
            __Vtask_tb_link_queue__DOT__link_counter__943__offset = 9U;
            __Vtask_tb_link_queue__DOT__link_counter__943__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__943__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__943__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__943__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__944__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__943__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__943__offset)));
                __Vtask_tb_link_queue__DOT__link_read__944__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__944__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__944__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__944__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__944__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__944__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__944__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__944__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__944__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__944__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__944__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__944__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__944__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__944__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__944__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__944__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__944__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__944__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__944__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__944__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel25: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__943__value 
                    = __Vtask_tb_link_queue__DOT__link_read__944__data;
                __Vtask_tb_link_queue__DOT__link_counter__943__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__943__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__943__value)));
                __Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__943__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
                = __Vtask_tb_link_queue__DOT__link_counter__943__total;
            __Vtask_tb_link_queue__DOT__link_counter__945__offset = 0x0000000aU;
            __Vtask_tb_link_queue__DOT__link_counter__945__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__945__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__945__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__945__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__946__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__945__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__945__offset)));
                __Vtask_tb_link_queue__DOT__link_read__946__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__946__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__946__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__946__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__946__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__946__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__946__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__946__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__946__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__946__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__946__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__946__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__946__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__946__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__946__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__946__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__946__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__946__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__946__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__946__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel26: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__945__value 
                    = __Vtask_tb_link_queue__DOT__link_read__946__data;
                __Vtask_tb_link_queue__DOT__link_counter__945__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__945__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__945__value)));
                __Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__945__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
                = __Vtask_tb_link_queue__DOT__link_counter__945__total;
            __Vtask_tb_link_queue__DOT__link_counter__947__offset = 0x0000000cU;
            __Vtask_tb_link_queue__DOT__link_counter__947__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__947__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__947__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__947__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__948__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__947__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__947__offset)));
                __Vtask_tb_link_queue__DOT__link_read__948__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__948__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__948__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__948__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__948__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__948__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__948__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__948__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__948__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__948__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__948__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__948__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__948__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__948__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__948__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__948__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__948__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__948__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__948__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__948__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel27: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__947__value 
                    = __Vtask_tb_link_queue__DOT__link_read__948__data;
                __Vtask_tb_link_queue__DOT__link_counter__947__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__947__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__947__value)));
                __Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__947__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__947__total;
            __Vtask_tb_link_queue__DOT__link_counter__949__offset = 0x0000000dU;
            __Vtask_tb_link_queue__DOT__link_counter__949__far = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__949__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__949__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__949__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__950__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__949__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__949__offset)));
                __Vtask_tb_link_queue__DOT__link_read__950__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__950__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__950__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__950__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__950__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__950__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__950__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__950__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__950__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__950__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__950__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__950__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__950__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__950__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__950__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__950__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__950__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__950__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__950__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__950__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel28: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__949__value 
                    = __Vtask_tb_link_queue__DOT__link_read__950__data;
                __Vtask_tb_link_queue__DOT__link_counter__949__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__949__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__949__value)));
                __Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__949__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
                = __Vtask_tb_link_queue__DOT__link_counter__949__total;
            __Vtask_tb_link_queue__DOT__link_counter__951__offset = 0x0000000eU;
            __Vtask_tb_link_queue__DOT__link_counter__951__far = 1U;
            __Vtask_tb_link_queue__DOT__link_counter__951__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__951__value = 0;
            __Vtask_tb_link_queue__DOT__link_counter__951__total = 0ULL;
            __Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l = 0U;
            __Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l = 0U;
            while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l)) {
                __Vtask_tb_link_queue__DOT__link_read__952__address 
                    = (0x0000ffffU & ((IData)(0x0400U) 
                                      + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                     (__Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l 
                                                      + 
                                                      ((IData)(__Vtask_tb_link_queue__DOT__link_counter__951__far)
                                                        ? 3U
                                                        : 0U))) 
                                         + __Vtask_tb_link_queue__DOT__link_counter__951__offset)));
                __Vtask_tb_link_queue__DOT__link_read__952__data = 0;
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
                    = __Vtask_tb_link_queue__DOT__link_read__952__address;
                Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                     "@(negedge tb_link_queue.link_clk)");
                co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(negedge tb_link_queue.link_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     964);
                vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
                __Vtask_tb_link_queue__DOT__link_read__952__data = 0xdeadbeefU;
                __Vtask_tb_link_queue__DOT__link_read__952__unnamedblk15__DOT__cycle = 0U;
                __Vtask_tb_link_queue__DOT__link_read__952__unnamedblk15__DOT__cycle = 0U;
                {
                    while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__952__unnamedblk15__DOT__cycle)) {
                        if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                                | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                                   | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                      | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                         | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                            __Vtask_tb_link_queue__DOT__link_read__952__data = 0U;
                            __Vtask_tb_link_queue__DOT__link_read__952__data 
                                = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                            __Vtask_tb_link_queue__DOT__link_read__952__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__952__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                            __Vtask_tb_link_queue__DOT__link_read__952__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__952__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                            __Vtask_tb_link_queue__DOT__link_read__952__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__952__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                            __Vtask_tb_link_queue__DOT__link_read__952__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__952__data 
                                   | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                            __Vtask_tb_link_queue__DOT__link_read__952__data 
                                = (__Vtask_tb_link_queue__DOT__link_read__952__data 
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
                        __Vtask_tb_link_queue__DOT__link_read__952__unnamedblk15__DOT__cycle 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__952__unnamedblk15__DOT__cycle);
                    }
                    __Vlabel29: ;
                }
                __Vtask_tb_link_queue__DOT__link_counter__951__value 
                    = __Vtask_tb_link_queue__DOT__link_read__952__data;
                __Vtask_tb_link_queue__DOT__link_counter__951__total 
                    = (__Vtask_tb_link_queue__DOT__link_counter__951__total 
                       + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__951__value)));
                __Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__951__unnamedblk17__DOT__l);
            }
            vlSelfRef.tb_link_queue__DOT__reverse_replays 
                = __Vtask_tb_link_queue__DOT__link_counter__951__total;
            if (VL_UNLIKELY((VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  %0d errors with %0d link cycles each way\n",0,
                             32,vlSelfRef.tb_link_queue__DOT__errors,
                             32,__Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay);
            }
            __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__total 
                = (__Vtask_tb_link_queue__DOT__test_replay_ack_race__915__total 
                   + vlSelfRef.tb_link_queue__DOT__errors);
            __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__unnamedblk45__DOT__delay);
        }
        vlSelfRef.tb_link_queue__DOT__errors = __Vtask_tb_link_queue__DOT__test_replay_ack_race__915__total;
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__953__name = "replay_ack_race"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__953__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__953__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    if (VL_UNLIKELY((([&]() {
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__954__name = "time_messages"s;
                        __Vfunc_tb_link_queue__DOT__selected__954__Vfuncout = 0U;
                        vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__954__only = ""s;
                        __Vfunc_tb_link_queue__DOT__selected__954__Vfuncout 
                            = ((! VL_VALUEPLUSARGS_INN(64, "test=%s"s, 
                                                       vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__954__only)) 
                               || (vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__954__only 
                                   == vlSelfRef.__Vfunc_tb_link_queue__DOT__selected__954__name));
                    }(), (IData)(__Vfunc_tb_link_queue__DOT__selected__954__Vfuncout))))) {
        for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
            __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[__Vi0] = 0;
        }
        for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
            __Vtask_tb_link_queue__DOT__test_time_messages__955__received[__Vi0] = 0;
        }
        for (int __Vi0 = 0; __Vi0 < 2; ++__Vi0) {
            __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[__Vi0] = 0;
        }
        __Vtask_tb_link_queue__DOT__test_time_messages__955__left = 0U;
        VL_WRITEF_NX("TEST time_messages\n",0);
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
        vlSelfRef.tb_link_queue__DOT__line_delay = 0x0000003cU;
        __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.clear();
        VL_ZERO_W(128, __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.atDefault().data());
        __Vtask_tb_link_queue__DOT__start_all__957__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0;
        vlSelfRef.tb_link_queue__DOT__near_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__far_core_reset = 1U;
        vlSelfRef.tb_link_queue__DOT__near_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__far_link_reset = 7U;
        vlSelfRef.tb_link_queue__DOT__line_cut = 0U;
        __Vtask_tb_link_queue__DOT__start_all__957__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 = 0x0000000aU;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__start_all__957__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1083);
            __Vtask_tb_link_queue__DOT__start_all__957__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
                = (__Vtask_tb_link_queue__DOT__start_all__957__tb_link_queue__DOT__unnamedblk1_3__DOT____Vrepeat2 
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
        __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[0U][2U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U] 
            = __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][0U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U] 
            = __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0;
        vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_received[1U][1U] = 0U;
        vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] = 0U;
        __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0.clear();
        vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U] 
            = __Vtask_tb_link_queue__DOT__start_all__957____Vlvbound_h78e61144__0;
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
        vlSelfRef.tb_link_queue__DOT__reverse_to_send = 0x000003e8U;
        vlSelfRef.tb_link_queue__DOT__time_period = 0x000003e8U;
        Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4____Vfork_3__0(vlSelf);
        __Vtask_tb_link_queue__DOT__wait_traffic__958__limit_us = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__wait_traffic__958__limit_us))) {
                __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done = 0U;
                __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = (vlSelfRef.tb_link_queue__DOT__next_id 
                       == vlSelfRef.tb_link_queue__DOT__cells_to_send);
                __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done 
                    = ((IData)(__Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done) 
                       & (vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                          == vlSelfRef.tb_link_queue__DOT__reverse_to_send));
                if (__Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__unnamedblk42__DOT__done) {
                    goto __Vlabel30;
                }
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                                     300);
                __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__wait_traffic__958__unnamedblk41__DOT__t);
            }
            __Vlabel30: ;
        }
        vlSelfRef.tb_link_queue__DOT__time_period = 0U;
        co_await vlSelfRef.__VdlySched.delay(0x0000000000989680ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                             454);
        __Vtask_tb_link_queue__DOT__drain__959__limit_us = 0x000007d0U;
        __Vtask_tb_link_queue__DOT__drain__959__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0;
        __Vtask_tb_link_queue__DOT__drain__959__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__959__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t = 0U;
        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t = 0U;
        {
            while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t, 
                              VL_MULS_III(32, (IData)(0x00000064U), __Vtask_tb_link_queue__DOT__drain__959__limit_us))) {
                Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                     "@(posedge tb_link_queue.core_clk)");
                co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                     nullptr, 
                                                                     "@(posedge tb_link_queue.core_clk)", 
                                                                     "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                     1139);
                if (((vlSelfRef.tb_link_queue__DOT__next_id 
                      == vlSelfRef.tb_link_queue__DOT__cells_to_send) 
                     & (0U == VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t, (IData)(0x000003e8U))))) {
                    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0U;
                    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id = 0U;
                    __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                        = vlSelfRef.tb_link_queue__DOT__may_lose_below;
                    while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id, vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                            = (__Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                               + vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id));
                        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id 
                            = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__unnamedblk29__DOT__id);
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
                         != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
                        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered = 0xffffffffU;
                    }
                    if ((__Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__unnamedblk28__DOT__delivered 
                         == (vlSelfRef.tb_link_queue__DOT__cells_to_send 
                             - vlSelfRef.tb_link_queue__DOT__may_lose_below))) {
                        goto __Vlabel31;
                    }
                }
                __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t 
                    = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__959__unnamedblk27__DOT__t);
            }
            __Vlabel31: ;
        }
        __Vtask_tb_link_queue__DOT__drain__959__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 = 0x000007d0U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__959__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3)) {
            Vtb_link_queue___024root____VbeforeTrig_h10b895f7__0(vlSelf, 
                                                                 "@(posedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b895f7__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(posedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 1148);
            __Vtask_tb_link_queue__DOT__drain__959__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                = (__Vtask_tb_link_queue__DOT__drain__959__tb_link_queue__DOT__unnamedblk1_4__DOT____Vrepeat3 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__drain__959__missing = 0U;
        __Vtask_tb_link_queue__DOT__drain__959__lost = 0U;
        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id = 0U;
        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id = 0U;
        while (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__next_id)) {
            if ((! vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id))) {
                if (VL_LTS_III(32, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id, vlSelfRef.tb_link_queue__DOT__may_lose_below)) {
                    __Vtask_tb_link_queue__DOT__drain__959__lost 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__959__lost);
                } else {
                    if (VL_GTS_III(32, 5U, __Vtask_tb_link_queue__DOT__drain__959__missing)) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__960__message 
                            = VL_SFORMATF_N_NX("cell %0d was never delivered",0,
                                               32,__Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__960__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__drain__959__missing 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__959__missing);
                }
            }
            __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__959__unnamedblk31__DOT__id);
        }
        if (VL_UNLIKELY((VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__drain__959__lost)))) {
            VL_WRITEF_NX("  %0d cells made before the fault were lost, as allowed\n",0,
                         32,__Vtask_tb_link_queue__DOT__drain__959__lost);
        }
        if ((vlSelfRef.tb_link_queue__DOT__next_id 
             != vlSelfRef.tb_link_queue__DOT__cells_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__961__message 
                = VL_SFORMATF_N_NX("only %0d of %0d cells left the source",0,
                                   32,vlSelfRef.tb_link_queue__DOT__next_id,
                                   32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__961__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[0U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__962__message 
                = VL_SFORMATF_N_NX("near end of link 0 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[0U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__962__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[1U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__962__message 
                = VL_SFORMATF_N_NX("near end of link 1 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[1U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__962__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        if ((vlSelfRef.tb_link_queue__DOT__reverse_taken[2U] 
             != vlSelfRef.tb_link_queue__DOT__reverse_to_send)) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__962__message 
                = VL_SFORMATF_N_NX("near end of link 2 took %0d of %0d reverse cells",0,
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_taken[2U],
                                   32,vlSelfRef.tb_link_queue__DOT__reverse_to_send) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__962__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q = 0U;
        __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q = 0U;
        while (VL_GTS_III(32, 6U, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q)) {
            __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__value = 0;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__side = ""s;
            vlSelfRef.__Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__side 
                = VL_CVT_PACK_STR_NI((VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q)
                                       ? 0x6e656172U
                                       : 0x00666172U));
            __Vtask_tb_link_queue__DOT__core_read__963__address 
                = (0x0000ffffU & ((IData)(0x0410U) 
                                  + VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q)));
            __Vtask_tb_link_queue__DOT__core_read__963__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__964__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__964__address 
                = __Vtask_tb_link_queue__DOT__core_read__963__address;
            __Vtask_tb_link_queue__DOT__core_access__964__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__964__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__964__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__964__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__964__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__964__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__964__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__964__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__964__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__964__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__964__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__964__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__964__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__964__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__964__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__964__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__964__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__964__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__964__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__964__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__964__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__964__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__964__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__964__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__964__unnamedblk13__DOT__cycle);
                }
                __Vlabel32: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__963__data 
                = __Vtask_tb_link_queue__DOT__core_access__964__data;
            __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__value 
                = __Vtask_tb_link_queue__DOT__core_read__963__data;
            if ((0U != (0x00007fffU & __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__value))) {
                vlSelfRef.__Vtask_tb_link_queue__DOT__error__965__message 
                    = VL_SFORMATF_N_NX("%@ queue %0d still holds %0# ring cells and %0# RX FIFO cells",0,
                                       -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__side),
                                       32,VL_MODDIVS_III(32, __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q, (IData)(3U)),
                                       7,(0x0000007fU 
                                          & __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__value),
                                       7,(0x0000007fU 
                                          & (__Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__unnamedblk34__DOT__value 
                                             >> 8U))) ;
                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                 64,VL_TIME_UNITED_Q(1000),
                                 -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__965__message));
                }
                vlSelfRef.tb_link_queue__DOT__errors 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            }
            __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__drain__959__unnamedblk33__DOT__q);
        }
        __Vtask_tb_link_queue__DOT__snapshot_all__966__clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__966__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0;
        Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                             "@(negedge tb_link_queue.link_clk)");
        co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.link_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             978);
        vlSelfRef.tb_link_queue__DOT__link_snapshot = 1U;
        vlSelfRef.tb_link_queue__DOT__link_snapshot_clear 
            = __Vtask_tb_link_queue__DOT__snapshot_all__966__clear;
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
            = __Vtask_tb_link_queue__DOT__snapshot_all__966__clear;
        Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                             "@(negedge tb_link_queue.core_clk)");
        co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                             nullptr, 
                                                             "@(negedge tb_link_queue.core_clk)", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                             987);
        vlSelfRef.tb_link_queue__DOT__core_snapshot = 0U;
        vlSelfRef.tb_link_queue__DOT__core_snapshot_clear = 0U;
        __Vtask_tb_link_queue__DOT__snapshot_all__966__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 = 0x00000014U;
        while (VL_LTS_III(32, 0U, __Vtask_tb_link_queue__DOT__snapshot_all__966__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0)) {
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 991);
            __Vtask_tb_link_queue__DOT__snapshot_all__966__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                = (__Vtask_tb_link_queue__DOT__snapshot_all__966__tb_link_queue__DOT__unnamedblk1_1__DOT____Vrepeat0 
                   - (IData)(1U));
        }
        __Vtask_tb_link_queue__DOT__link_counter__967__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__967__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__967__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__967__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__967__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__968__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__967__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__967__offset)));
            __Vtask_tb_link_queue__DOT__link_read__968__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__968__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__968__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__968__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__968__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__968__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__968__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__968__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__968__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__968__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__968__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__968__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__968__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__968__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__968__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__968__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__968__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__968__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__968__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__968__unnamedblk15__DOT__cycle);
                }
                __Vlabel33: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__967__value 
                = __Vtask_tb_link_queue__DOT__link_read__968__data;
            __Vtask_tb_link_queue__DOT__link_counter__967__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__967__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__967__value)));
            __Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__967__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_sent = __Vtask_tb_link_queue__DOT__link_counter__967__total;
        __Vtask_tb_link_queue__DOT__link_counter__969__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__969__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__969__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__969__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__969__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__970__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__969__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__969__offset)));
            __Vtask_tb_link_queue__DOT__link_read__970__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__970__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__970__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__970__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__970__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__970__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__970__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__970__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__970__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__970__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__970__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__970__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__970__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__970__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__970__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__970__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__970__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__970__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__970__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__970__unnamedblk15__DOT__cycle);
                }
                __Vlabel34: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__969__value 
                = __Vtask_tb_link_queue__DOT__link_read__970__data;
            __Vtask_tb_link_queue__DOT__link_counter__969__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__969__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__969__value)));
            __Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__969__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__969__total;
        __Vtask_tb_link_queue__DOT__link_counter__971__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__971__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__971__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__971__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__971__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__972__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__971__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__971__offset)));
            __Vtask_tb_link_queue__DOT__link_read__972__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__972__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__972__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__972__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__972__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__972__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__972__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__972__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__972__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__972__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__972__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__972__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__972__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__972__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__972__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__972__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__972__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__972__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__972__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__972__unnamedblk15__DOT__cycle);
                }
                __Vlabel35: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__971__value 
                = __Vtask_tb_link_queue__DOT__link_read__972__data;
            __Vtask_tb_link_queue__DOT__link_counter__971__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__971__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__971__value)));
            __Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__971__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__crc_errors = __Vtask_tb_link_queue__DOT__link_counter__971__total;
        __Vtask_tb_link_queue__DOT__link_counter__973__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__973__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__973__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__973__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__973__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__974__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__973__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__973__offset)));
            __Vtask_tb_link_queue__DOT__link_read__974__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__974__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__974__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__974__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__974__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__974__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__974__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__974__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__974__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__974__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__974__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__974__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__974__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__974__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__974__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__974__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__974__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__974__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__974__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__974__unnamedblk15__DOT__cycle);
                }
                __Vlabel36: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__973__value 
                = __Vtask_tb_link_queue__DOT__link_read__974__data;
            __Vtask_tb_link_queue__DOT__link_counter__973__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__973__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__973__value)));
            __Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__973__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__973__total;
        __Vtask_tb_link_queue__DOT__link_counter__975__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__975__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__975__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__975__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__975__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__976__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__975__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__975__offset)));
            __Vtask_tb_link_queue__DOT__link_read__976__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__976__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__976__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__976__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__976__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__976__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__976__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__976__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__976__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__976__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__976__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__976__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__976__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__976__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__976__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__976__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__976__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__976__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__976__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__976__unnamedblk15__DOT__cycle);
                }
                __Vlabel37: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__975__value 
                = __Vtask_tb_link_queue__DOT__link_read__976__data;
            __Vtask_tb_link_queue__DOT__link_counter__975__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__975__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__975__value)));
            __Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__975__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__full_drops = __Vtask_tb_link_queue__DOT__link_counter__975__total;
        __Vtask_tb_link_queue__DOT__link_counter__977__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__977__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__977__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__977__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__977__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__978__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__977__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__977__offset)));
            __Vtask_tb_link_queue__DOT__link_read__978__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__978__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__978__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__978__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__978__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__978__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__978__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__978__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__978__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__978__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__978__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__978__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__978__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__978__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__978__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__978__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__978__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__978__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__978__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__978__unnamedblk15__DOT__cycle);
                }
                __Vlabel38: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__977__value 
                = __Vtask_tb_link_queue__DOT__link_read__978__data;
            __Vtask_tb_link_queue__DOT__link_counter__977__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__977__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__977__value)));
            __Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__977__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__replays = __Vtask_tb_link_queue__DOT__link_counter__977__total;
        __Vtask_tb_link_queue__DOT__queue_counter__979__offset = 0x00000011U;
        __Vtask_tb_link_queue__DOT__queue_counter__979__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__979__value = 0;
        __Vtask_tb_link_queue__DOT__queue_counter__979__total = 0ULL;
        __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l)) {
            __Vtask_tb_link_queue__DOT__core_read__980__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l) 
                                     + __Vtask_tb_link_queue__DOT__queue_counter__979__offset)));
            __Vtask_tb_link_queue__DOT__core_read__980__data = 0;
            __Vtask_tb_link_queue__DOT__core_access__981__write_data = 0U;
            __Vtask_tb_link_queue__DOT__core_access__981__address 
                = __Vtask_tb_link_queue__DOT__core_read__980__address;
            __Vtask_tb_link_queue__DOT__core_access__981__write = 0U;
            __Vtask_tb_link_queue__DOT__core_access__981__data = 0;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 932);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 1U;
            vlSelfRef.tb_link_queue__DOT__core_reg_write 
                = __Vtask_tb_link_queue__DOT__core_access__981__write;
            vlSelfRef.tb_link_queue__DOT__core_reg_address 
                = __Vtask_tb_link_queue__DOT__core_access__981__address;
            vlSelfRef.tb_link_queue__DOT__core_reg_write_data 
                = __Vtask_tb_link_queue__DOT__core_access__981__write_data;
            Vtb_link_queue___024root____VbeforeTrig_h10b8929b__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.core_clk)");
            co_await vlSelfRef.__VtrigSched_h10b8929b__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.core_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 937);
            vlSelfRef.tb_link_queue__DOT__core_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__core_access__981__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__core_access__981__unnamedblk13__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__core_access__981__unnamedblk13__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__core_access__981__unnamedblk13__DOT__cycle)) {
                    if (((IData)(vlSelfRef.tb_link_queue__DOT____Vcellout__spray__reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_queue.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_queue.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_queue.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.reg_done) 
                                     | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.reg_done) 
                                        | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.reg_done)))))))) {
                        __Vtask_tb_link_queue__DOT__core_access__981__data = 0U;
                        __Vtask_tb_link_queue__DOT__core_access__981__data 
                            = vlSelfRef.tb_link_queue__DOT__core_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__core_access__981__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__981__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__core_access__981__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__981__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__core_access__981__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__981__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__core_access__981__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__981__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__core_access__981__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__981__data 
                               | vlSelfRef.tb_link_queue__DOT__core_reg_read_data[5U]);
                        __Vtask_tb_link_queue__DOT__core_access__981__data 
                            = (__Vtask_tb_link_queue__DOT__core_access__981__data 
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
                    __Vtask_tb_link_queue__DOT__core_access__981__unnamedblk13__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__core_access__981__unnamedblk13__DOT__cycle);
                }
                __Vlabel39: ;
            }
            __Vtask_tb_link_queue__DOT__core_read__980__data 
                = __Vtask_tb_link_queue__DOT__core_access__981__data;
            __Vtask_tb_link_queue__DOT__queue_counter__979__value 
                = __Vtask_tb_link_queue__DOT__core_read__980__data;
            __Vtask_tb_link_queue__DOT__queue_counter__979__total 
                = (__Vtask_tb_link_queue__DOT__queue_counter__979__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__queue_counter__979__value)));
            __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__queue_counter__979__unnamedblk18__DOT__l);
        }
        __Vtask_tb_link_queue__DOT__link_counter__982__offset = 8U;
        __Vtask_tb_link_queue__DOT__link_counter__982__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__982__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__982__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__982__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__983__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__982__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__982__offset)));
            __Vtask_tb_link_queue__DOT__link_read__983__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__983__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__983__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__983__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__983__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__983__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__983__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__983__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__983__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__983__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__983__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__983__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__983__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__983__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__983__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__983__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__983__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__983__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__983__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__983__unnamedblk15__DOT__cycle);
                }
                __Vlabel40: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__982__value 
                = __Vtask_tb_link_queue__DOT__link_read__983__data;
            __Vtask_tb_link_queue__DOT__link_counter__982__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__982__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__982__value)));
            __Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__982__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_sent 
            = __Vtask_tb_link_queue__DOT__link_counter__982__total;
        __Vtask_tb_link_queue__DOT__link_counter__984__offset = 9U;
        __Vtask_tb_link_queue__DOT__link_counter__984__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__984__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__984__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__984__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__985__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__984__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__984__offset)));
            __Vtask_tb_link_queue__DOT__link_read__985__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__985__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__985__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__985__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__985__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__985__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__985__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__985__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__985__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__985__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__985__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__985__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__985__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__985__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__985__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__985__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__985__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__985__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__985__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__985__unnamedblk15__DOT__cycle);
                }
                __Vlabel41: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__984__value 
                = __Vtask_tb_link_queue__DOT__link_read__985__data;
            __Vtask_tb_link_queue__DOT__link_counter__984__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__984__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__984__value)));
            __Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__984__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_frames_received 
            = __Vtask_tb_link_queue__DOT__link_counter__984__total;
        __Vtask_tb_link_queue__DOT__link_counter__986__offset = 0x0000000aU;
        __Vtask_tb_link_queue__DOT__link_counter__986__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__986__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__986__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__986__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__987__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__986__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__986__offset)));
            __Vtask_tb_link_queue__DOT__link_read__987__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__987__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__987__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__987__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__987__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__987__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__987__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__987__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__987__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__987__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__987__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__987__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__987__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__987__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__987__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__987__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__987__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__987__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__987__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__987__unnamedblk15__DOT__cycle);
                }
                __Vlabel42: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__986__value 
                = __Vtask_tb_link_queue__DOT__link_read__987__data;
            __Vtask_tb_link_queue__DOT__link_counter__986__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__986__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__986__value)));
            __Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__986__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
            = __Vtask_tb_link_queue__DOT__link_counter__986__total;
        __Vtask_tb_link_queue__DOT__link_counter__988__offset = 0x0000000cU;
        __Vtask_tb_link_queue__DOT__link_counter__988__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__988__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__988__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__988__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__989__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__988__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__988__offset)));
            __Vtask_tb_link_queue__DOT__link_read__989__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__989__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__989__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__989__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__989__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__989__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__989__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__989__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__989__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__989__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__989__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__989__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__989__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__989__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__989__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__989__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__989__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__989__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__989__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__989__unnamedblk15__DOT__cycle);
                }
                __Vlabel43: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__988__value 
                = __Vtask_tb_link_queue__DOT__link_read__989__data;
            __Vtask_tb_link_queue__DOT__link_counter__988__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__988__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__988__value)));
            __Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__988__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__988__total;
        __Vtask_tb_link_queue__DOT__link_counter__990__offset = 0x0000000dU;
        __Vtask_tb_link_queue__DOT__link_counter__990__far = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__990__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__990__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__990__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__991__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__990__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__990__offset)));
            __Vtask_tb_link_queue__DOT__link_read__991__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__991__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__991__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__991__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__991__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__991__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__991__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__991__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__991__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__991__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__991__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__991__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__991__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__991__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__991__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__991__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__991__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__991__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__991__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__991__unnamedblk15__DOT__cycle);
                }
                __Vlabel44: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__990__value 
                = __Vtask_tb_link_queue__DOT__link_read__991__data;
            __Vtask_tb_link_queue__DOT__link_counter__990__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__990__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__990__value)));
            __Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__990__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_full_drops 
            = __Vtask_tb_link_queue__DOT__link_counter__990__total;
        __Vtask_tb_link_queue__DOT__link_counter__992__offset = 0x0000000eU;
        __Vtask_tb_link_queue__DOT__link_counter__992__far = 1U;
        __Vtask_tb_link_queue__DOT__link_counter__992__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__992__value = 0;
        __Vtask_tb_link_queue__DOT__link_counter__992__total = 0ULL;
        __Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l = 0U;
        __Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l = 0U;
        while (VL_GTS_III(32, 3U, __Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l)) {
            __Vtask_tb_link_queue__DOT__link_read__993__address 
                = (0x0000ffffU & ((IData)(0x0400U) 
                                  + (VL_MULS_III(32, (IData)(0x00000020U), 
                                                 (__Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l 
                                                  + 
                                                  ((IData)(__Vtask_tb_link_queue__DOT__link_counter__992__far)
                                                    ? 3U
                                                    : 0U))) 
                                     + __Vtask_tb_link_queue__DOT__link_counter__992__offset)));
            __Vtask_tb_link_queue__DOT__link_read__993__data = 0;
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
                = __Vtask_tb_link_queue__DOT__link_read__993__address;
            Vtb_link_queue___024root____VbeforeTrig_h70f16808__0(vlSelf, 
                                                                 "@(negedge tb_link_queue.link_clk)");
            co_await vlSelfRef.__VtrigSched_h70f16808__0.trigger(0U, 
                                                                 nullptr, 
                                                                 "@(negedge tb_link_queue.link_clk)", 
                                                                 "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                                                 964);
            vlSelfRef.tb_link_queue__DOT__link_reg_valid = 0U;
            __Vtask_tb_link_queue__DOT__link_read__993__data = 0xdeadbeefU;
            __Vtask_tb_link_queue__DOT__link_read__993__unnamedblk15__DOT__cycle = 0U;
            __Vtask_tb_link_queue__DOT__link_read__993__unnamedblk15__DOT__cycle = 0U;
            {
                while (VL_GTS_III(32, 0x00000010U, __Vtask_tb_link_queue__DOT__link_read__993__unnamedblk15__DOT__cycle)) {
                    if (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.reg_done) 
                         | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.reg_done) 
                            | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.reg_done) 
                               | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.reg_done) 
                                  | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.reg_done) 
                                     | (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.reg_done))))))) {
                        __Vtask_tb_link_queue__DOT__link_read__993__data = 0U;
                        __Vtask_tb_link_queue__DOT__link_read__993__data 
                            = vlSelfRef.tb_link_queue__DOT__link_reg_read_data[0U];
                        __Vtask_tb_link_queue__DOT__link_read__993__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__993__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[1U]);
                        __Vtask_tb_link_queue__DOT__link_read__993__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__993__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[2U]);
                        __Vtask_tb_link_queue__DOT__link_read__993__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__993__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[3U]);
                        __Vtask_tb_link_queue__DOT__link_read__993__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__993__data 
                               | vlSelfRef.tb_link_queue__DOT__link_reg_read_data[4U]);
                        __Vtask_tb_link_queue__DOT__link_read__993__data 
                            = (__Vtask_tb_link_queue__DOT__link_read__993__data 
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
                    __Vtask_tb_link_queue__DOT__link_read__993__unnamedblk15__DOT__cycle 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_read__993__unnamedblk15__DOT__cycle);
                }
                __Vlabel45: ;
            }
            __Vtask_tb_link_queue__DOT__link_counter__992__value 
                = __Vtask_tb_link_queue__DOT__link_read__993__data;
            __Vtask_tb_link_queue__DOT__link_counter__992__total 
                = (__Vtask_tb_link_queue__DOT__link_counter__992__total 
                   + (QData)((IData)(__Vtask_tb_link_queue__DOT__link_counter__992__value)));
            __Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l 
                = ((IData)(1U) + __Vtask_tb_link_queue__DOT__link_counter__992__unnamedblk17__DOT__l);
        }
        vlSelfRef.tb_link_queue__DOT__reverse_replays 
            = __Vtask_tb_link_queue__DOT__link_counter__992__total;
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U] = 0U;
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U] = 0U;
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U] = 0U;
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_sent[0U][0U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_received[0U][0U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__left 
            = vlSelfRef.tb_link_queue__DOT__time_expected[0U][0U].size();
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message 
            = VL_SFORMATF_N_NX("link 0: %0d time messages near to far never arrived",0,
                               32,__Vtask_tb_link_queue__DOT__test_time_messages__955__left) ;
        __Vtask_tb_link_queue__DOT__expect_that__994__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_time_messages__955__left);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__994__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message 
            = VL_SFORMATF_N_NX("link 0: %0d time messages near to far missed, %0d damaged on the line",0,
                               32,vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U],
                               32,vlSelfRef.tb_link_queue__DOT__time_damaged[0U][0U]) ;
        __Vtask_tb_link_queue__DOT__expect_that__996__condition 
            = (vlSelfRef.tb_link_queue__DOT__time_skipped[0U][0U] 
               == vlSelfRef.tb_link_queue__DOT__time_damaged[0U][0U]);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__996__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_received[0U][1U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__left 
            = vlSelfRef.tb_link_queue__DOT__time_expected[0U][1U].size();
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message 
            = VL_SFORMATF_N_NX("link 1: %0d time messages near to far never arrived",0,
                               32,__Vtask_tb_link_queue__DOT__test_time_messages__955__left) ;
        __Vtask_tb_link_queue__DOT__expect_that__994__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_time_messages__955__left);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__994__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message 
            = VL_SFORMATF_N_NX("link 1: %0d time messages near to far missed, %0d damaged on the line",0,
                               32,vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U],
                               32,vlSelfRef.tb_link_queue__DOT__time_damaged[0U][1U]) ;
        __Vtask_tb_link_queue__DOT__expect_that__996__condition 
            = (vlSelfRef.tb_link_queue__DOT__time_skipped[0U][1U] 
               == vlSelfRef.tb_link_queue__DOT__time_damaged[0U][1U]);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__996__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_sent[0U][2U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_received[0U][2U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U] 
               + vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__left 
            = vlSelfRef.tb_link_queue__DOT__time_expected[0U][2U].size();
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message 
            = VL_SFORMATF_N_NX("link 2: %0d time messages near to far never arrived",0,
                               32,__Vtask_tb_link_queue__DOT__test_time_messages__955__left) ;
        __Vtask_tb_link_queue__DOT__expect_that__994__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_time_messages__955__left);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__994__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message 
            = VL_SFORMATF_N_NX("link 2: %0d time messages near to far missed, %0d damaged on the line",0,
                               32,vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U],
                               32,vlSelfRef.tb_link_queue__DOT__time_damaged[0U][2U]) ;
        __Vtask_tb_link_queue__DOT__expect_that__996__condition 
            = (vlSelfRef.tb_link_queue__DOT__time_skipped[0U][2U] 
               == vlSelfRef.tb_link_queue__DOT__time_damaged[0U][2U]);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__996__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U] = 0U;
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U] = 0U;
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U] = 0U;
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_sent[1U][0U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_received[1U][0U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__left 
            = vlSelfRef.tb_link_queue__DOT__time_expected[1U][0U].size();
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message 
            = VL_SFORMATF_N_NX("link 0: %0d time messages far to near never arrived",0,
                               32,__Vtask_tb_link_queue__DOT__test_time_messages__955__left) ;
        __Vtask_tb_link_queue__DOT__expect_that__994__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_time_messages__955__left);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__994__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message 
            = VL_SFORMATF_N_NX("link 0: %0d time messages far to near missed, %0d damaged on the line",0,
                               32,vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U],
                               32,vlSelfRef.tb_link_queue__DOT__time_damaged[1U][0U]) ;
        __Vtask_tb_link_queue__DOT__expect_that__996__condition 
            = (vlSelfRef.tb_link_queue__DOT__time_skipped[1U][0U] 
               == vlSelfRef.tb_link_queue__DOT__time_damaged[1U][0U]);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__996__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_sent[1U][1U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_received[1U][1U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__left 
            = vlSelfRef.tb_link_queue__DOT__time_expected[1U][1U].size();
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message 
            = VL_SFORMATF_N_NX("link 1: %0d time messages far to near never arrived",0,
                               32,__Vtask_tb_link_queue__DOT__test_time_messages__955__left) ;
        __Vtask_tb_link_queue__DOT__expect_that__994__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_time_messages__955__left);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__994__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message 
            = VL_SFORMATF_N_NX("link 1: %0d time messages far to near missed, %0d damaged on the line",0,
                               32,vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U],
                               32,vlSelfRef.tb_link_queue__DOT__time_damaged[1U][1U]) ;
        __Vtask_tb_link_queue__DOT__expect_that__996__condition 
            = (vlSelfRef.tb_link_queue__DOT__time_skipped[1U][1U] 
               == vlSelfRef.tb_link_queue__DOT__time_damaged[1U][1U]);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__996__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_received[1U][2U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U] 
            = (__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U] 
               + vlSelfRef.tb_link_queue__DOT__time_skipped[1U][2U]);
        __Vtask_tb_link_queue__DOT__test_time_messages__955__left 
            = vlSelfRef.tb_link_queue__DOT__time_expected[1U][2U].size();
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message 
            = VL_SFORMATF_N_NX("link 2: %0d time messages far to near never arrived",0,
                               32,__Vtask_tb_link_queue__DOT__test_time_messages__955__left) ;
        __Vtask_tb_link_queue__DOT__expect_that__994__condition 
            = (0U == __Vtask_tb_link_queue__DOT__test_time_messages__955__left);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__994__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__994__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__995__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message 
            = VL_SFORMATF_N_NX("link 2: %0d time messages far to near missed, %0d damaged on the line",0,
                               32,vlSelfRef.tb_link_queue__DOT__time_skipped[1U][2U],
                               32,vlSelfRef.tb_link_queue__DOT__time_damaged[1U][2U]) ;
        __Vtask_tb_link_queue__DOT__expect_that__996__condition 
            = (vlSelfRef.tb_link_queue__DOT__time_skipped[1U][2U] 
               == vlSelfRef.tb_link_queue__DOT__time_damaged[1U][2U]);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__996__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__996__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__997__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        VL_WRITEF_NX("  time messages near to far: sent %0d, received %0d, damaged %0d; far to near: %0d, %0d, %0d; %0d between two cell frames\n",0,
                     32,__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U],
                     32,__Vtask_tb_link_queue__DOT__test_time_messages__955__received[0U],
                     32,__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U],
                     32,__Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U],
                     32,__Vtask_tb_link_queue__DOT__test_time_messages__955__received[1U],
                     32,__Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U],
                     32,vlSelfRef.tb_link_queue__DOT__time_between_frames);
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__998__message = "too few time messages sent"s;
        __Vtask_tb_link_queue__DOT__expect_that__998__condition 
            = (VL_LTES_III(32, 0x0000001eU, __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[0U]) 
               & VL_LTES_III(32, 0x0000001eU, __Vtask_tb_link_queue__DOT__test_time_messages__955__sent[1U]));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__998__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__999__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__998__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__999__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1000__message = "a damaged time message in each direction was not seen"s;
        __Vtask_tb_link_queue__DOT__expect_that__1000__condition 
            = ((1U == __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U]) 
               & (1U == __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U]));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__1000__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__1001__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1000__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__1001__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1002__message = "no time message went between two cell frames"s;
        __Vtask_tb_link_queue__DOT__expect_that__1002__condition 
            = VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__time_between_frames);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__1002__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__1003__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1002__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__1003__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1004__message 
            = VL_SFORMATF_N_NX("CRC_ERRORS counts %0d and %0d, not the damaged time messages",0,
                               64,vlSelfRef.tb_link_queue__DOT__crc_errors,
                               64,vlSelfRef.tb_link_queue__DOT__reverse_crc_errors) ;
        __Vtask_tb_link_queue__DOT__expect_that__1004__condition 
            = ((vlSelfRef.tb_link_queue__DOT__crc_errors 
                == VL_EXTENDS_QI(64,32, __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[0U])) 
               & (vlSelfRef.tb_link_queue__DOT__reverse_crc_errors 
                  == VL_EXTENDS_QI(64,32, __Vtask_tb_link_queue__DOT__test_time_messages__955__damaged[1U])));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__1004__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__1005__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1004__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__1005__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1006__message = "a time message disturbed the cell stream"s;
        __Vtask_tb_link_queue__DOT__expect_that__1006__condition 
            = ((((0ULL == vlSelfRef.tb_link_queue__DOT__replays) 
                 & (0ULL == vlSelfRef.tb_link_queue__DOT__reverse_replays)) 
                & (0ULL == vlSelfRef.tb_link_queue__DOT__sequence_drops)) 
               & (0ULL == vlSelfRef.tb_link_queue__DOT__reverse_sequence_drops));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__1006__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__1007__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1006__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__1007__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1008__message 
            = VL_SFORMATF_N_NX("near ends sent %0d frames and far ends accepted %0d, not %0d",0,
                               64,vlSelfRef.tb_link_queue__DOT__frames_sent,
                               64,vlSelfRef.tb_link_queue__DOT__frames_received,
                               32,vlSelfRef.tb_link_queue__DOT__cells_to_send) ;
        __Vtask_tb_link_queue__DOT__expect_that__1008__condition 
            = ((vlSelfRef.tb_link_queue__DOT__frames_sent 
                == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send)) 
               & (vlSelfRef.tb_link_queue__DOT__frames_received 
                  == VL_EXTENDS_QI(64,32, vlSelfRef.tb_link_queue__DOT__cells_to_send)));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__1008__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__1009__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1008__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__1009__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1010__message = "duplicates on clean links"s;
        __Vtask_tb_link_queue__DOT__expect_that__1010__condition 
            = (0U == vlSelfRef.tb_link_queue__DOT__duplicates);
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__1010__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__1011__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1010__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__1011__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1012__message = "acks beyond the cells sent on clean links"s;
        __Vtask_tb_link_queue__DOT__expect_that__1012__condition 
            = ((0U == vlSelfRef.tb_link_queue__DOT__acks_ignored) 
               & (0U == vlSelfRef.tb_link_queue__DOT__far_acks_ignored));
        if ((1U & (~ (IData)(__Vtask_tb_link_queue__DOT__expect_that__1012__condition)))) {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__1013__message 
                = vlSelfRef.__Vtask_tb_link_queue__DOT__expect_that__1012__message;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__1013__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
        }
        vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__1014__name = "time_messages"s;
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
            VL_WRITEF_NX("PASS %@\n",0,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__1014__name));
            vlSelfRef.tb_link_queue__DOT__passed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__passed);
        } else {
            VL_WRITEF_NX("FAIL %@ (%0d errors)\n",0,
                         -1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__finish_test__1014__name),
                         32,vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.tb_link_queue__DOT__failed = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed);
        }
    }
    VL_WRITEF_NX("headers were sent at most %0d link cycles behind the merge's reads and %0d behind the RX FIFO level\n%0d passed, %0d failed\n",0,
                 32,vlSelfRef.tb_link_queue__DOT__ack_lag_max,
                 32,vlSelfRef.tb_link_queue__DOT__xoff_lag_max,
                 32,vlSelfRef.tb_link_queue__DOT__passed,
                 32,vlSelfRef.tb_link_queue__DOT__failed);
    VL_FINISH_MT("/work/main/tb/unit/link_queue/tb_link_queue.sv", 1224, "");
    co_return;
}

void Vtb_link_queue___024root____VbeforeTrig_hc7943c17__0(Vtb_link_queue___024root* vlSelf, const char* __VeventDescription);

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4____Vfork_3__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__0__4____Vfork_3__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    co_await vlSelfRef.__VdlySched.delay(0xffffffffffffffffULL, 
                                         nullptr, "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                         445);
    while ((1U & (~ (VL_LTES_III(32, 5U, vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U]) 
                     & VL_LTES_III(32, 5U, vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U]))))) {
        Vtb_link_queue___024root____VbeforeTrig_hc7943c17__0(vlSelf, 
                                                             "@( ((32'sh5 <= ((tb_link_queue.time_sent[1'h0])[2'h1])) & (32'sh5 <= ((tb_link_queue.time_sent[1'h1])[2'h2]))))");
        co_await vlSelfRef.__VtrigSched_hc7943c17__0.trigger(1U, 
                                                             nullptr, 
                                                             "@( ((32'sh5 <= ((tb_link_queue.time_sent[1'h0])[2'h1])) & (32'sh5 <= ((tb_link_queue.time_sent[1'h1])[2'h2]))))", 
                                                             "/work/main/tb/unit/link_queue/tb_link_queue_tests.svh", 
                                                             447);
    }
    vlSelfRef.tb_link_queue__DOT__damage_time_forward 
        = (2U | (IData)(vlSelfRef.tb_link_queue__DOT__damage_time_forward));
    vlSelfRef.tb_link_queue__DOT__damage_time_reverse 
        = (4U | (IData)(vlSelfRef.tb_link_queue__DOT__damage_time_reverse));
    co_return;
}

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__1(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    co_await vlSelfRef.__VdlySched.delay(0x000000174876e800ULL, 
                                         nullptr, "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                         1228);
    VL_WRITEF_NX("FAIL: time-out\n%0d passed, %0d failed\n",0,
                 32,vlSelfRef.tb_link_queue__DOT__passed,
                 32,((IData)(1U) + vlSelfRef.tb_link_queue__DOT__failed));
    VL_FINISH_MT("/work/main/tb/unit/link_queue/tb_link_queue.sv", 1231, "");
    co_return;
}

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__2(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    while (VL_LIKELY(!vlSymsp->_vm_contextp__->gotFinish())) {
        co_await vlSelfRef.__VdlySched.delay(0x0000000000000fa0ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                             12);
        vlSelfRef.tb_link_queue__DOT__link_clk = (1U 
                                                  & (~ (IData)(vlSelfRef.tb_link_queue__DOT__link_clk)));
    }
    co_return;
}

VlCoroutine Vtb_link_queue___024root___eval_initial__TOP__Vtiming__3(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_initial__TOP__Vtiming__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    while (VL_LIKELY(!vlSymsp->_vm_contextp__->gotFinish())) {
        co_await vlSelfRef.__VdlySched.delay(0x0000000000001388ULL, 
                                             nullptr, 
                                             "/work/main/tb/unit/link_queue/tb_link_queue.sv", 
                                             11);
        vlSelfRef.tb_link_queue__DOT__core_clk = (1U 
                                                  & (~ (IData)(vlSelfRef.tb_link_queue__DOT__core_clk)));
    }
    co_return;
}

void Vtb_link_queue___024root___eval_triggers_ext__act(Vtb_link_queue___024root* vlSelf, const VlUnpacked<QData/*63:0*/, 2> &latched) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_triggers_ext__act\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*31:0*/ __VactTrigPreLoopCounter;
    // Body
    __VactTrigPreLoopCounter = 0U;
    do {
        vlSelfRef.__VactTriggered[((IData)(2U) + __VactTrigPreLoopCounter)] 
            = (vlSelfRef.__VactTriggered[__VactTrigPreLoopCounter] 
               & (~ latched[__VactTrigPreLoopCounter]));
        __VactTrigPreLoopCounter = ((IData)(1U) + __VactTrigPreLoopCounter);
    } while ((1U > __VactTrigPreLoopCounter));
}

void Vtb_link_queue___024root___eval_triggers_vec__act(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___eval_triggers_vec__act\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __Vtrigprevexpr_h0119000c__0;
    __Vtrigprevexpr_h0119000c__0 = 0;
    CData/*0:0*/ __Vtrigprevexpr_h72cdb48f__0;
    __Vtrigprevexpr_h72cdb48f__0 = 0;
    CData/*0:0*/ __Vtrigprevexpr_hd7262d9b__0;
    __Vtrigprevexpr_hd7262d9b__0 = 0;
    CData/*0:0*/ __Vtrigprevexpr_h73051b82__0;
    __Vtrigprevexpr_h73051b82__0 = 0;
    CData/*0:0*/ __Vtrigprevexpr_h72b77c2f__0;
    __Vtrigprevexpr_h72b77c2f__0 = 0;
    CData/*0:0*/ __Vtrigprevexpr_heb5ab54a__0;
    __Vtrigprevexpr_heb5ab54a__0 = 0;
    CData/*0:0*/ __Vtrigprevexpr_h6e13cfd8__0;
    __Vtrigprevexpr_h6e13cfd8__0 = 0;
    CData/*0:0*/ __Vtrigprevexpr_h5fa34b86__0;
    __Vtrigprevexpr_h5fa34b86__0 = 0;
    // Body
    __Vtrigprevexpr_h0119000c__0 = ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_queue.cell_ready) 
                                    & ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_queue.cell_ready) 
                                       & (IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_queue.cell_ready)));
    __Vtrigprevexpr_h72cdb48f__0 = VL_LTES_III(32, 0x000003e8U, vlSelfRef.tb_link_queue__DOT__next_id);
    __Vtrigprevexpr_hd7262d9b__0 = (0x00a0U <= vlSelfRef.tb_link_queue__DOT__merge_level[2U]);
    __Vtrigprevexpr_h73051b82__0 = VL_LTES_III(32, 0x000004b0U, vlSelfRef.tb_link_queue__DOT__next_id);
    __Vtrigprevexpr_h72b77c2f__0 = VL_LTES_III(32, 0x00000320U, vlSelfRef.tb_link_queue__DOT__next_id);
    __Vtrigprevexpr_heb5ab54a__0 = (1U & (~ (IData)(vlSelfRef.tb_link_queue__DOT__ring_poller_busy)));
    __Vtrigprevexpr_h6e13cfd8__0 = (1U == vlSelfRef.tb_link_queue__DOT__next_id);
    __Vtrigprevexpr_h5fa34b86__0 = (VL_LTES_III(32, 5U, vlSelfRef.tb_link_queue__DOT__time_sent[0U][1U]) 
                                    & VL_LTES_III(32, 5U, vlSelfRef.tb_link_queue__DOT__time_sent[1U][2U]));
    vlSelfRef.__VactTriggered[0U] = (QData)((IData)(
                                                    (((((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer.link_reset) 
                                                        & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_framer__link_reset__0))) 
                                                       << 9U) 
                                                      | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer.link_reset) 
                                                          & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_framer__link_reset__0))) 
                                                         << 8U)) 
                                                     | (((((((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer.link_reset) 
                                                             & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_framer__link_reset__0))) 
                                                            << 3U) 
                                                           | (((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer.link_reset) 
                                                               & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_framer__link_reset__0))) 
                                                              << 2U)) 
                                                          | ((((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.link_reset) 
                                                               & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__link_reset__0))) 
                                                              << 1U) 
                                                             | ((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer.link_reset) 
                                                                & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_framer__link_reset__0))))) 
                                                         << 4U) 
                                                        | (((((IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset) 
                                                              & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__far_core_reset__0))) 
                                                             << 3U) 
                                                            | (((IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset) 
                                                                & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__near_core_reset__0))) 
                                                               << 2U)) 
                                                           | ((((IData)(vlSelfRef.tb_link_queue__DOT__link_clk) 
                                                                & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link_clk__0))) 
                                                               << 1U) 
                                                              | ((IData)(vlSelfRef.tb_link_queue__DOT__core_clk) 
                                                                 & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__core_clk__0)))))))));
    vlSelfRef.__VactTriggered[1U] = (QData)((IData)(
                                                    (((((((IData)(__Vtrigprevexpr_h5fa34b86__0) 
                                                          != (IData)(vlSelfRef.__Vtrigprevexpr_h5fa34b86__1)) 
                                                         << 3U) 
                                                        | (((IData)(__Vtrigprevexpr_h6e13cfd8__0) 
                                                            != (IData)(vlSelfRef.__Vtrigprevexpr_h6e13cfd8__1)) 
                                                           << 2U)) 
                                                       | ((((IData)(__Vtrigprevexpr_heb5ab54a__0) 
                                                            != (IData)(vlSelfRef.__Vtrigprevexpr_heb5ab54a__1)) 
                                                           << 1U) 
                                                          | ((IData)(__Vtrigprevexpr_h72b77c2f__0) 
                                                             != (IData)(vlSelfRef.__Vtrigprevexpr_h72b77c2f__1)))) 
                                                      << 8U) 
                                                     | (((((((IData)(vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_commit) 
                                                             & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__rx_write_commit__0))) 
                                                            << 3U) 
                                                           | (((IData)(__Vtrigprevexpr_h73051b82__0) 
                                                               != (IData)(vlSelfRef.__Vtrigprevexpr_h73051b82__1)) 
                                                              << 2U)) 
                                                          | ((((IData)(__Vtrigprevexpr_hd7262d9b__0) 
                                                               != (IData)(vlSelfRef.__Vtrigprevexpr_hd7262d9b__1)) 
                                                              << 1U) 
                                                             | ((IData)(__Vtrigprevexpr_h72cdb48f__0) 
                                                                != (IData)(vlSelfRef.__Vtrigprevexpr_h72cdb48f__1)))) 
                                                         << 4U) 
                                                        | (((((~ (IData)(vlSelfRef.tb_link_queue__DOT__link_clk)) 
                                                              & (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link_clk__0)) 
                                                             << 3U) 
                                                            | (((~ (IData)(vlSelfRef.tb_link_queue__DOT__core_clk)) 
                                                                & (IData)(vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__core_clk__0)) 
                                                               << 2U)) 
                                                           | ((((IData)(__Vtrigprevexpr_h0119000c__0) 
                                                                != (IData)(vlSelfRef.__Vtrigprevexpr_h0119000c__1)) 
                                                               << 1U) 
                                                              | vlSelfRef.__VdlySched.awaitingCurrentTime()))))));
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__core_clk__0 
        = vlSelfRef.tb_link_queue__DOT__core_clk;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link_clk__0 
        = vlSelfRef.tb_link_queue__DOT__link_clk;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__near_core_reset__0 
        = vlSelfRef.tb_link_queue__DOT__near_core_reset;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__far_core_reset__0 
        = vlSelfRef.tb_link_queue__DOT__far_core_reset;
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
    vlSelfRef.__Vtrigprevexpr_h0119000c__1 = __Vtrigprevexpr_h0119000c__0;
    vlSelfRef.__Vtrigprevexpr_h72cdb48f__1 = __Vtrigprevexpr_h72cdb48f__0;
    vlSelfRef.__Vtrigprevexpr_hd7262d9b__1 = __Vtrigprevexpr_hd7262d9b__0;
    vlSelfRef.__Vtrigprevexpr_h73051b82__1 = __Vtrigprevexpr_h73051b82__0;
    vlSelfRef.__Vtrigprevexpr___TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer__rx_write_commit__0 
        = vlSymsp->TOP__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_framer.rx_write_commit;
    vlSelfRef.__Vtrigprevexpr_h72b77c2f__1 = __Vtrigprevexpr_h72b77c2f__0;
    vlSelfRef.__Vtrigprevexpr_heb5ab54a__1 = __Vtrigprevexpr_heb5ab54a__0;
    vlSelfRef.__Vtrigprevexpr_h6e13cfd8__1 = __Vtrigprevexpr_h6e13cfd8__0;
    vlSelfRef.__Vtrigprevexpr_h5fa34b86__1 = __Vtrigprevexpr_h5fa34b86__0;
}

bool Vtb_link_queue___024root___trigger_anySet__act(const VlUnpacked<QData/*63:0*/, 2> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___trigger_anySet__act\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        if (in[n]) {
            return (1U);
        }
        n = ((IData)(1U) + n);
    } while ((2U > n));
    return (0U);
}

void Vtb_link_queue___024root___act_sequent__TOP__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__good_for;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__good_for;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__good_for;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_stm_after_scf;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_stm_after_scf;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_stm_after_scf;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__now;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__phase;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__near_after_stm;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__channel__DOT__far_after_stm;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__tx_pair_take;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_tx_pair_take;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__now;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__phase;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__near_after_stm;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__channel__DOT__far_after_stm;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__tx_pair_take;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_tx_pair_take;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__now;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__phase;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__near_after_stm;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__channel__DOT__far_after_stm;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__tx_pair_take;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_tx_pair_take;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__near_time_body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__far_time_body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__near_time_body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__far_time_body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__near_time_body[3U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_valid;
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[0U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[1U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[2U];
    vlSelfRef.__Vdly__tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U] 
        = vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__far_time_body[3U];
}

void Vtb_link_queue___024root___act_sequent__TOP__1(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__1\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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

void Vtb_link_queue___024root___act_sequent__TOP__2(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__2\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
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
}

void Vtb_link_queue___024root___act_comb__TOP__0(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_comb__TOP__0\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__VdfgRegularize_h6e95ff9d_0_0 = ((IData)(vlSelfRef.tb_link_queue__DOT__core_snapshot) 
                                                & (IData)(vlSelfRef.tb_link_queue__DOT__core_snapshot_clear));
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

void Vtb_link_queue___024root___act_sequent__TOP__3(Vtb_link_queue___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_link_queue___024root___act_sequent__TOP__3\n"); );
    Vtb_link_queue__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__cell_read__68__q;
    __Vtask_tb_link_queue__DOT__cell_read__68__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_h5543601e__0;
    __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_h5543601e__0 = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_hbdfb2567__0;
    __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_hbdfb2567__0 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__69__l;
    __Vtask_tb_link_queue__DOT__check_cell__69__l = 0;
    VlUnpacked<QData/*63:0*/, 8> __Vtask_tb_link_queue__DOT__check_cell__69__words;
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_cell__69__words[__Vi0] = 0;
    }
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__69____Vlvbound_h384efadf__0;
    __Vtask_tb_link_queue__DOT__check_cell__69____Vlvbound_h384efadf__0 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__69__id;
    __Vtask_tb_link_queue__DOT__check_cell__69__id = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__70__id;
    __Vfunc_tb_link_queue__DOT__cell_word__70__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__70__word;
    __Vfunc_tb_link_queue__DOT__cell_word__70__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__70__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__72__id;
    __Vfunc_tb_link_queue__DOT__cell_word__72__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__72__word;
    __Vfunc_tb_link_queue__DOT__cell_word__72__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__72__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__76__l;
    __Vtask_tb_link_queue__DOT__check_cell__76__l = 0;
    VlUnpacked<QData/*63:0*/, 8> __Vtask_tb_link_queue__DOT__check_cell__76__words;
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_cell__76__words[__Vi0] = 0;
    }
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__76____Vlvbound_h384efadf__0;
    __Vtask_tb_link_queue__DOT__check_cell__76____Vlvbound_h384efadf__0 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__76__id;
    __Vtask_tb_link_queue__DOT__check_cell__76__id = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__77__id;
    __Vfunc_tb_link_queue__DOT__cell_word__77__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__77__word;
    __Vfunc_tb_link_queue__DOT__cell_word__77__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__77__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__79__id;
    __Vfunc_tb_link_queue__DOT__cell_word__79__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__79__word;
    __Vfunc_tb_link_queue__DOT__cell_word__79__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__79__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__83__l;
    __Vtask_tb_link_queue__DOT__check_cell__83__l = 0;
    VlUnpacked<QData/*63:0*/, 8> __Vtask_tb_link_queue__DOT__check_cell__83__words;
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_cell__83__words[__Vi0] = 0;
    }
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__83____Vlvbound_h384efadf__0;
    __Vtask_tb_link_queue__DOT__check_cell__83____Vlvbound_h384efadf__0 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_cell__83__id;
    __Vtask_tb_link_queue__DOT__check_cell__83__id = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__84__id;
    __Vfunc_tb_link_queue__DOT__cell_word__84__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__84__word;
    __Vfunc_tb_link_queue__DOT__cell_word__84__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__84__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout;
    __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__86__id;
    __Vfunc_tb_link_queue__DOT__cell_word__86__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__86__word;
    __Vfunc_tb_link_queue__DOT__cell_word__86__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__cell_word__86__mix;
    __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__cell_read__91__q;
    __Vtask_tb_link_queue__DOT__cell_read__91__q = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_h5543601e__0;
    __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_h5543601e__0 = 0;
    QData/*63:0*/ __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_hbdfb2567__0;
    __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_hbdfb2567__0 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
    __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l = 0;
    VlUnpacked<QData/*63:0*/, 8> __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words;
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[__Vi0] = 0;
    }
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_reverse_cell__92____Vlvbound_hdeca74ef__0;
    __Vtask_tb_link_queue__DOT__check_reverse_cell__92____Vlvbound_hdeca74ef__0 = 0;
    IData/*31:0*/ __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
    __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__93__l;
    __Vfunc_tb_link_queue__DOT__reverse_word__93__l = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__93__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__93__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__93__word;
    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__93__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
    QData/*63:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout;
    __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__95__l;
    __Vfunc_tb_link_queue__DOT__reverse_word__95__l = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__95__id;
    __Vfunc_tb_link_queue__DOT__reverse_word__95__id = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__95__word;
    __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 0;
    IData/*31:0*/ __Vfunc_tb_link_queue__DOT__reverse_word__95__mix;
    __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
    IData/*31:0*/ __Vtemp_8;
    IData/*31:0*/ __Vtemp_9;
    IData/*31:0*/ __Vtemp_10;
    // Body
    vlSelfRef.tb_link_queue__DOT__core_cycle = (1ULL 
                                                + vlSelfRef.tb_link_queue__DOT__core_cycle);
    if ((1U & ((IData)(vlSelfRef.tb_link_queue__DOT__cell_valid) 
               & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))))) {
        vlSelfRef.tb_link_queue__DOT__ring_words[0U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_words[0U]);
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__0__KET____DOT__reverse_valid) 
         & (~ (IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset)))) {
        vlSelfRef.tb_link_queue__DOT__ring_words[3U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_words[3U]);
    }
    if ((1U & (((IData)(vlSelfRef.tb_link_queue__DOT__cell_valid) 
                >> 1U) & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))))) {
        vlSelfRef.tb_link_queue__DOT__ring_words[1U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_words[1U]);
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__1__KET____DOT__reverse_valid) 
         & (~ (IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset)))) {
        vlSelfRef.tb_link_queue__DOT__ring_words[4U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_words[4U]);
    }
    if ((1U & (((IData)(vlSelfRef.tb_link_queue__DOT__cell_valid) 
                >> 2U) & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))))) {
        vlSelfRef.tb_link_queue__DOT__ring_words[2U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_words[2U]);
    }
    if (((IData)(vlSelfRef.tb_link_queue__DOT__link__BRA__2__KET____DOT__reverse_valid) 
         & (~ (IData)(vlSelfRef.tb_link_queue__DOT__far_core_reset)))) {
        vlSelfRef.tb_link_queue__DOT__ring_words[5U] 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__ring_words[5U]);
    }
    if (((((IData)(vlSelfRef.tb_link_queue__DOT__cell_valid) 
           & (IData)(vlSelfRef.tb_link_queue__DOT__cell_first)) 
          & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
         & (! vlSelfRef.tb_link_queue__DOT__sprayed_to.exists((IData)(
                                                                      (vlSelfRef.tb_link_queue__DOT__cell_data 
                                                                       >> 0x20U)))))) {
        vlSelfRef.tb_link_queue__DOT__sprayed_to.at((IData)(
                                                            (vlSelfRef.tb_link_queue__DOT__cell_data 
                                                             >> 0x20U))) = 0U;
    }
    if ((1U & (((IData)(vlSelfRef.tb_link_queue__DOT__respray_valid) 
                & (IData)(vlSelfRef.tb_link_queue__DOT__respray_first)) 
               & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))))) {
        vlSelfRef.tb_link_queue__DOT__resprayed.at(vlSelfRef.tb_link_queue__DOT__respray_data[1U]) = 1U;
        vlSelfRef.tb_link_queue__DOT__respray_seen 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__respray_seen);
    }
    if ((((((IData)(vlSelfRef.tb_link_queue__DOT__cell_valid) 
            >> 1U) & (IData)(vlSelfRef.tb_link_queue__DOT__cell_first)) 
          & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
         & (! vlSelfRef.tb_link_queue__DOT__sprayed_to.exists((IData)(
                                                                      (vlSelfRef.tb_link_queue__DOT__cell_data 
                                                                       >> 0x20U)))))) {
        vlSelfRef.tb_link_queue__DOT__sprayed_to.at((IData)(
                                                            (vlSelfRef.tb_link_queue__DOT__cell_data 
                                                             >> 0x20U))) = 1U;
    }
    if ((1U & ((((IData)(vlSelfRef.tb_link_queue__DOT__respray_valid) 
                 & (IData)(vlSelfRef.tb_link_queue__DOT__respray_first)) 
                >> 1U) & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))))) {
        vlSelfRef.tb_link_queue__DOT__respray_seen 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__respray_seen);
        vlSelfRef.tb_link_queue__DOT__resprayed.at(vlSelfRef.tb_link_queue__DOT__respray_data[3U]) = 1U;
    }
    if ((((((IData)(vlSelfRef.tb_link_queue__DOT__cell_valid) 
            >> 2U) & (IData)(vlSelfRef.tb_link_queue__DOT__cell_first)) 
          & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))) 
         & (! vlSelfRef.tb_link_queue__DOT__sprayed_to.exists((IData)(
                                                                      (vlSelfRef.tb_link_queue__DOT__cell_data 
                                                                       >> 0x20U)))))) {
        vlSelfRef.tb_link_queue__DOT__sprayed_to.at((IData)(
                                                            (vlSelfRef.tb_link_queue__DOT__cell_data 
                                                             >> 0x20U))) = 2U;
    }
    if ((1U & ((((IData)(vlSelfRef.tb_link_queue__DOT__respray_valid) 
                 & (IData)(vlSelfRef.tb_link_queue__DOT__respray_first)) 
                >> 2U) & (~ (IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset))))) {
        vlSelfRef.tb_link_queue__DOT__respray_seen 
            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__respray_seen);
        vlSelfRef.tb_link_queue__DOT__resprayed.at(vlSelfRef.tb_link_queue__DOT__respray_data[5U]) = 1U;
    }
    if (vlSelfRef.tb_link_queue__DOT__near_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word = 0xffffffffU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_wait = 0U;
    } else if (VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__near_merge_word)) {
        if (((2U >= (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link)) 
             && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__near_merge_valid) 
                       >> (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))))) {
            vlSelfRef.tb_link_queue__DOT__near_merge_cell[(7U 
                                                           & vlSelfRef.tb_link_queue__DOT__near_merge_word)] 
                = ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__near_merge_link))
                    ? vlSelfRef.tb_link_queue__DOT__near_merge_data
                   [(3U & vlSelfRef.tb_link_queue__DOT__near_merge_link)]
                    : 0ULL);
            if ((7U == vlSelfRef.tb_link_queue__DOT__near_merge_word)) {
                __Vtask_tb_link_queue__DOT__cell_read__91__q 
                    = ((IData)(3U) + vlSelfRef.tb_link_queue__DOT__near_merge_link);
                __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_hbdfb2567__0 = 0ULL;
                if (VL_GTS_III(32, 0x00002000U, ((5U 
                                                  >= 
                                                  (7U 
                                                   & __Vtask_tb_link_queue__DOT__cell_read__91__q))
                                                  ? vlSelfRef.tb_link_queue__DOT__cells_read
                                                 [(7U 
                                                   & __Vtask_tb_link_queue__DOT__cell_read__91__q)]
                                                  : 0U))) {
                    __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_hbdfb2567__0 
                        = vlSelfRef.tb_link_queue__DOT__core_cycle;
                    if (VL_LIKELY(((5U >= (7U & __Vtask_tb_link_queue__DOT__cell_read__91__q))))) {
                        vlSelfRef.tb_link_queue__DOT__read_times[(7U 
                                                                  & __Vtask_tb_link_queue__DOT__cell_read__91__q)][(
                                                                                (5U 
                                                                                >= 
                                                                                (7U 
                                                                                & __Vtask_tb_link_queue__DOT__cell_read__91__q))
                                                                                 ? 
                                                                                (0x00001fffU 
                                                                                & vlSelfRef.tb_link_queue__DOT__cells_read
                                                                                [
                                                                                (7U 
                                                                                & __Vtask_tb_link_queue__DOT__cell_read__91__q)])
                                                                                 : 0U)] 
                            = __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_hbdfb2567__0;
                    }
                }
                __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_h5543601e__0 
                    = ((IData)(1U) + ((5U >= (7U & __Vtask_tb_link_queue__DOT__cell_read__91__q))
                                       ? vlSelfRef.tb_link_queue__DOT__cells_read
                                      [(7U & __Vtask_tb_link_queue__DOT__cell_read__91__q)]
                                       : 0U));
                if (VL_LIKELY(((5U >= (7U & __Vtask_tb_link_queue__DOT__cell_read__91__q))))) {
                    vlSelfRef.tb_link_queue__DOT__cells_read[(7U 
                                                              & __Vtask_tb_link_queue__DOT__cell_read__91__q)] 
                        = __Vtask_tb_link_queue__DOT__cell_read__91____Vlvbound_h5543601e__0;
                }
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[0U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[0U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[1U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[1U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[2U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[2U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[3U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[3U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[4U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[4U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[5U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[5U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[6U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[6U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[7U] 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_cell[7U];
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_link;
                __Vtask_tb_link_queue__DOT__check_reverse_cell__92____Vlvbound_hdeca74ef__0 = 0U;
                {
                    __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id = 0U;
                    __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id 
                        = (0x00ffffffU & (IData)((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[0U] 
                                                  >> 0x20U)));
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[0U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 0U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 0 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[0U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 0U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[1U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 1U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 1 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[1U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 1U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[2U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 2U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 2 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[2U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 2U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[3U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 3U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 3 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[3U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 3U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[4U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 4U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 4 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[4U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 4U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[5U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 5U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 5 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[5U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 5U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[6U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 6U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 6 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[6U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 6U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[7U] 
                         != ([&]() {
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__word = 7U;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__id 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__l 
                                        = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix = 0;
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__mix 
                                        = ((((IData)(0x85ebca77U) 
                                             * __Vfunc_tb_link_queue__DOT__reverse_word__93__id) 
                                            + ((IData)(0xc2b2ae3dU) 
                                               * __Vfunc_tb_link_queue__DOT__reverse_word__93__word)) 
                                           + __Vfunc_tb_link_queue__DOT__reverse_word__93__l);
                                    __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout 
                                        = (((QData)((IData)(
                                                            ((((IData)(0xa0U) 
                                                               + __Vfunc_tb_link_queue__DOT__reverse_word__93__l) 
                                                              << 0x00000018U) 
                                                             | (0x00ffffffU 
                                                                & __Vfunc_tb_link_queue__DOT__reverse_word__93__id)))) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(
                                                             ((__Vfunc_tb_link_queue__DOT__reverse_word__93__word 
                                                               << 0x00000018U) 
                                                              | (0x00ffffffU 
                                                                 & __Vfunc_tb_link_queue__DOT__reverse_word__93__mix)))));
                                }(), __Vfunc_tb_link_queue__DOT__reverse_word__93__Vfuncout))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message 
                            = VL_SFORMATF_N_NX("near end of link %0d: reverse cell %0d word 7 is %x, not %x",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               64,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__words[7U],
                                               64,([&]() {
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__word = 7U;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__id 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__l 
                                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__mix 
                                            = ((((IData)(0x85ebca77U) 
                                                 * __Vfunc_tb_link_queue__DOT__reverse_word__95__id) 
                                                + ((IData)(0xc2b2ae3dU) 
                                                   * __Vfunc_tb_link_queue__DOT__reverse_word__95__word)) 
                                               + __Vfunc_tb_link_queue__DOT__reverse_word__95__l);
                                        __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout 
                                            = (((QData)((IData)(
                                                                ((((IData)(0xa0U) 
                                                                   + __Vfunc_tb_link_queue__DOT__reverse_word__95__l) 
                                                                  << 0x00000018U) 
                                                                 | (0x00ffffffU 
                                                                    & __Vfunc_tb_link_queue__DOT__reverse_word__95__id)))) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__reverse_word__95__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__reverse_word__95__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__reverse_word__95__Vfuncout)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__94__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                        goto __Vlabel0;
                    }
                    if ((__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id 
                         != ((2U >= (3U & __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l))
                              ? vlSelfRef.tb_link_queue__DOT__reverse_taken
                             [(3U & __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l)]
                              : 0U))) {
                        vlSelfRef.__Vtask_tb_link_queue__DOT__error__96__message 
                            = VL_SFORMATF_N_NX("near end of link %0d delivered reverse cell %0d, expected %0d",0,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__l,
                                               32,__Vtask_tb_link_queue__DOT__check_reverse_cell__92__id,
                                               32,(
                                                   (2U 
                                                    >= 
                                                    (3U 
                                                     & __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l))
                                                    ? vlSelfRef.tb_link_queue__DOT__reverse_taken
                                                   [
                                                   (3U 
                                                    & __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l)]
                                                    : 0U)) ;
                        if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                            VL_WRITEF_NX("  error at %0t: %@\n",0,
                                         64,VL_TIME_UNITED_Q(1000),
                                         -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__96__message));
                        }
                        vlSelfRef.tb_link_queue__DOT__errors 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                    }
                    __Vtask_tb_link_queue__DOT__check_reverse_cell__92____Vlvbound_hdeca74ef__0 
                        = ((IData)(1U) + __Vtask_tb_link_queue__DOT__check_reverse_cell__92__id);
                    if (VL_LIKELY(((2U >= (3U & __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l))))) {
                        vlSelfRef.tb_link_queue__DOT__reverse_taken[(3U 
                                                                     & __Vtask_tb_link_queue__DOT__check_reverse_cell__92__l)] 
                            = __Vtask_tb_link_queue__DOT__check_reverse_cell__92____Vlvbound_hdeca74ef__0;
                    }
                    __Vlabel0: ;
                }
                vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word = 0xffffffffU;
                vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_wait 
                    = vlSelfRef.tb_link_queue__DOT__near_merge_gap;
                vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_link 
                    = VL_MODDIVS_III(32, ((IData)(1U) 
                                          + vlSelfRef.tb_link_queue__DOT__near_merge_link), (IData)(3U));
            } else {
                vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__near_merge_word);
            }
        } else {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__97__message 
                = VL_SFORMATF_N_NX("near RX FIFO %0d ran dry in mid-cell",0,
                                   32,vlSelfRef.tb_link_queue__DOT__near_merge_link) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__97__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word = 0xffffffffU;
        }
    } else if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__near_merge_wait)) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_wait 
            = (vlSelfRef.tb_link_queue__DOT__near_merge_wait 
               - (IData)(1U));
    } else {
        vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l 
            = VL_MODDIVS_III(32, ((IData)(2U) + vlSelfRef.tb_link_queue__DOT__near_merge_link), (IData)(3U));
        if (((8U <= ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l))
                      ? vlSelfRef.tb_link_queue__DOT__near_merge_level
                     [(3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)]
                      : 0U)) & ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)) 
                                && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__near_merge_valid) 
                                          >> (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)))))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_link 
                = vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l;
            vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word = 0U;
        }
        vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l 
            = VL_MODDIVS_III(32, ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__near_merge_link), (IData)(3U));
        if (((8U <= ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l))
                      ? vlSelfRef.tb_link_queue__DOT__near_merge_level
                     [(3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)]
                      : 0U)) & ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)) 
                                && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__near_merge_valid) 
                                          >> (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)))))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_link 
                = vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l;
            vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word = 0U;
        }
        vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l 
            = VL_MODDIVS_III(32, vlSelfRef.tb_link_queue__DOT__near_merge_link, (IData)(3U));
        if (((8U <= ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l))
                      ? vlSelfRef.tb_link_queue__DOT__near_merge_level
                     [(3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)]
                      : 0U)) & ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)) 
                                && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__near_merge_valid) 
                                          >> (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l)))))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_link 
                = vlSelfRef.tb_link_queue__DOT__unnamedblk11__DOT__unnamedblk12__DOT__l;
            vlSelfRef.__Vdly__tb_link_queue__DOT__near_merge_word = 0U;
        }
    }
    if (vlSelfRef.tb_link_queue__DOT__far_core_reset) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word = 0xffffffffU;
        vlSelfRef.__Vdly__tb_link_queue__DOT__merge_wait = 0U;
    } else if (VL_LTES_III(32, 0U, vlSelfRef.tb_link_queue__DOT__merge_word)) {
        if (((2U >= (3U & vlSelfRef.tb_link_queue__DOT__merge_link)) 
             && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__merge_valid) 
                       >> (3U & vlSelfRef.tb_link_queue__DOT__merge_link))))) {
            vlSelfRef.tb_link_queue__DOT__merge_cell[(7U 
                                                      & vlSelfRef.tb_link_queue__DOT__merge_word)] 
                = ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__merge_link))
                    ? vlSelfRef.tb_link_queue__DOT__merge_data
                   [(3U & vlSelfRef.tb_link_queue__DOT__merge_link)]
                    : 0ULL);
            if ((7U == vlSelfRef.tb_link_queue__DOT__merge_word)) {
                vlSelfRef.tb_link_queue__DOT__cells_merged 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__cells_merged);
                __Vtask_tb_link_queue__DOT__cell_read__68__q 
                    = vlSelfRef.tb_link_queue__DOT__merge_link;
                __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_hbdfb2567__0 = 0ULL;
                if (VL_GTS_III(32, 0x00002000U, ((5U 
                                                  >= 
                                                  (7U 
                                                   & __Vtask_tb_link_queue__DOT__cell_read__68__q))
                                                  ? vlSelfRef.tb_link_queue__DOT__cells_read
                                                 [(7U 
                                                   & __Vtask_tb_link_queue__DOT__cell_read__68__q)]
                                                  : 0U))) {
                    __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_hbdfb2567__0 
                        = vlSelfRef.tb_link_queue__DOT__core_cycle;
                    if (VL_LIKELY(((5U >= (7U & __Vtask_tb_link_queue__DOT__cell_read__68__q))))) {
                        vlSelfRef.tb_link_queue__DOT__read_times[(7U 
                                                                  & __Vtask_tb_link_queue__DOT__cell_read__68__q)][(
                                                                                (5U 
                                                                                >= 
                                                                                (7U 
                                                                                & __Vtask_tb_link_queue__DOT__cell_read__68__q))
                                                                                 ? 
                                                                                (0x00001fffU 
                                                                                & vlSelfRef.tb_link_queue__DOT__cells_read
                                                                                [
                                                                                (7U 
                                                                                & __Vtask_tb_link_queue__DOT__cell_read__68__q)])
                                                                                 : 0U)] 
                            = __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_hbdfb2567__0;
                    }
                }
                __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_h5543601e__0 
                    = ((IData)(1U) + ((5U >= (7U & __Vtask_tb_link_queue__DOT__cell_read__68__q))
                                       ? vlSelfRef.tb_link_queue__DOT__cells_read
                                      [(7U & __Vtask_tb_link_queue__DOT__cell_read__68__q)]
                                       : 0U));
                if (VL_LIKELY(((5U >= (7U & __Vtask_tb_link_queue__DOT__cell_read__68__q))))) {
                    vlSelfRef.tb_link_queue__DOT__cells_read[(7U 
                                                              & __Vtask_tb_link_queue__DOT__cell_read__68__q)] 
                        = __Vtask_tb_link_queue__DOT__cell_read__68____Vlvbound_h5543601e__0;
                }
                if (((1U == vlSelfRef.tb_link_queue__DOT__fault) 
                     & (0x00000032U == vlSelfRef.tb_link_queue__DOT__cells_merged))) {
                    vlSelfRef.tb_link_queue__DOT__merge_cell[3U] 
                        = ((0xffffffffffffffdfULL & vlSelfRef.tb_link_queue__DOT__merge_cell[3U]) 
                           | ((QData)((IData)((1U & 
                                               (~ (IData)(
                                                          (vlSelfRef.tb_link_queue__DOT__merge_cell[3U] 
                                                           >> 5U)))))) 
                              << 5U));
                }
                if ((1U & ((~ ((2U == vlSelfRef.tb_link_queue__DOT__fault) 
                               & (0x0000003cU == vlSelfRef.tb_link_queue__DOT__cells_merged))) 
                           & (~ ((4U == vlSelfRef.tb_link_queue__DOT__fault) 
                                 & (0x00000050U == vlSelfRef.tb_link_queue__DOT__cells_merged)))))) {
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[0U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[0U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[1U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[1U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[2U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[2U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[3U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[3U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[4U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[4U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[5U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[5U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[6U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[6U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__words[7U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[7U];
                    __Vtask_tb_link_queue__DOT__check_cell__69__l 
                        = vlSelfRef.tb_link_queue__DOT__merge_link;
                    __Vtask_tb_link_queue__DOT__check_cell__69____Vlvbound_h384efadf__0 = 0U;
                    {
                        __Vtask_tb_link_queue__DOT__check_cell__69__id = 0U;
                        __Vtask_tb_link_queue__DOT__check_cell__69__id 
                            = (IData)((__Vtask_tb_link_queue__DOT__check_cell__69__words[0U] 
                                       >> 0x20U));
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[0U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 0U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 0 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[0U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 0U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[1U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 1U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 1 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[1U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 1U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[2U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 2U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 2 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[2U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 2U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[3U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 3U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 3 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[3U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 3U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[4U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 4U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 4 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[4U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 4U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[5U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 5U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 5 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[5U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 5U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[6U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 6U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 6 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[6U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 6U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__69__words[7U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__word = 7U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__70__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__70__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__70__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__70__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__70__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__70__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 7 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__words[7U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__word = 7U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__72__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__72__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__72__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__72__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__72__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__71__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        if ((VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_cell__69__id) 
                             | VL_GTES_III(32, __Vtask_tb_link_queue__DOT__check_cell__69__id, vlSelfRef.tb_link_queue__DOT__next_id))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__73__message 
                                = VL_SFORMATF_N_NX("link %0d delivered cell %0d, which was never made",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__69__id) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__73__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel1;
                        }
                        vlSelfRef.tb_link_queue__DOT__cells_received 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__cells_received);
                        if (vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__check_cell__69__id)) {
                            vlSelfRef.tb_link_queue__DOT__duplicates 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__duplicates);
                            if ((! vlSelfRef.tb_link_queue__DOT__resprayed.exists(__Vtask_tb_link_queue__DOT__check_cell__69__id))) {
                                vlSelfRef.__Vtask_tb_link_queue__DOT__error__74__message 
                                    = VL_SFORMATF_N_NX("link %0d duplicated cell %0d, which was never re-sprayed",0,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__69__id) ;
                                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                                 64,
                                                 VL_TIME_UNITED_Q(1000),
                                                 -9,
                                                 -1,
                                                 &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__74__message));
                                }
                                vlSelfRef.tb_link_queue__DOT__errors 
                                    = ((IData)(1U) 
                                       + vlSelfRef.tb_link_queue__DOT__errors);
                            }
                            __Vtemp_8 = ((IData)(1U) 
                                         + vlSelfRef.tb_link_queue__DOT__received
                                         .at(__Vtask_tb_link_queue__DOT__check_cell__69__id));
                            vlSelfRef.tb_link_queue__DOT__received.at(__Vtask_tb_link_queue__DOT__check_cell__69__id) 
                                = __Vtemp_8;
                            goto __Vlabel1;
                        }
                        vlSelfRef.tb_link_queue__DOT__received.at(__Vtask_tb_link_queue__DOT__check_cell__69__id) = 1U;
                        if ((! vlSelfRef.tb_link_queue__DOT__resprayed.exists(__Vtask_tb_link_queue__DOT__check_cell__69__id))) {
                            if (VL_LTES_III(32, __Vtask_tb_link_queue__DOT__check_cell__69__id, 
                                            ((2U >= 
                                              (3U & __Vtask_tb_link_queue__DOT__check_cell__69__l))
                                              ? vlSelfRef.tb_link_queue__DOT__last_in_order
                                             [(3U & __Vtask_tb_link_queue__DOT__check_cell__69__l)]
                                              : 0U))) {
                                vlSelfRef.__Vtask_tb_link_queue__DOT__error__75__message 
                                    = VL_SFORMATF_N_NX("link %0d delivered cell %0d after cell %0d",0,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__69__l,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__69__id,
                                                       32,
                                                       ((2U 
                                                         >= 
                                                         (3U 
                                                          & __Vtask_tb_link_queue__DOT__check_cell__69__l))
                                                         ? vlSelfRef.tb_link_queue__DOT__last_in_order
                                                        [
                                                        (3U 
                                                         & __Vtask_tb_link_queue__DOT__check_cell__69__l)]
                                                         : 0U)) ;
                                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                                 64,
                                                 VL_TIME_UNITED_Q(1000),
                                                 -9,
                                                 -1,
                                                 &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__75__message));
                                }
                                vlSelfRef.tb_link_queue__DOT__errors 
                                    = ((IData)(1U) 
                                       + vlSelfRef.tb_link_queue__DOT__errors);
                            }
                            __Vtask_tb_link_queue__DOT__check_cell__69____Vlvbound_h384efadf__0 
                                = __Vtask_tb_link_queue__DOT__check_cell__69__id;
                            if (VL_LIKELY(((2U >= (3U 
                                                   & __Vtask_tb_link_queue__DOT__check_cell__69__l))))) {
                                vlSelfRef.tb_link_queue__DOT__last_in_order[(3U 
                                                                             & __Vtask_tb_link_queue__DOT__check_cell__69__l)] 
                                    = __Vtask_tb_link_queue__DOT__check_cell__69____Vlvbound_h384efadf__0;
                            }
                        }
                        __Vlabel1: ;
                    }
                }
                if (((3U == vlSelfRef.tb_link_queue__DOT__fault) 
                     & (0x00000046U == vlSelfRef.tb_link_queue__DOT__cells_merged))) {
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[0U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[0U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[1U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[1U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[2U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[2U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[3U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[3U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[4U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[4U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[5U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[5U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[6U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[6U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__words[7U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[7U];
                    __Vtask_tb_link_queue__DOT__check_cell__76__l 
                        = vlSelfRef.tb_link_queue__DOT__merge_link;
                    __Vtask_tb_link_queue__DOT__check_cell__76____Vlvbound_h384efadf__0 = 0U;
                    {
                        __Vtask_tb_link_queue__DOT__check_cell__76__id = 0U;
                        __Vtask_tb_link_queue__DOT__check_cell__76__id 
                            = (IData)((__Vtask_tb_link_queue__DOT__check_cell__76__words[0U] 
                                       >> 0x20U));
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[0U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 0U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 0 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[0U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 0U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[1U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 1U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 1 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[1U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 1U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[2U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 2U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 2 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[2U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 2U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[3U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 3U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 3 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[3U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 3U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[4U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 4U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 4 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[4U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 4U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[5U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 5U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 5 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[5U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 5U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[6U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 6U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 6 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[6U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 6U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__76__words[7U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__word = 7U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__77__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__77__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__77__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__77__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__77__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__77__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 7 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__words[7U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__word = 7U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__79__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__79__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__79__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__79__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__79__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__78__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        if ((VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_cell__76__id) 
                             | VL_GTES_III(32, __Vtask_tb_link_queue__DOT__check_cell__76__id, vlSelfRef.tb_link_queue__DOT__next_id))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__80__message 
                                = VL_SFORMATF_N_NX("link %0d delivered cell %0d, which was never made",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__76__id) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__80__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel2;
                        }
                        vlSelfRef.tb_link_queue__DOT__cells_received 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__cells_received);
                        if (vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__check_cell__76__id)) {
                            vlSelfRef.tb_link_queue__DOT__duplicates 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__duplicates);
                            if ((! vlSelfRef.tb_link_queue__DOT__resprayed.exists(__Vtask_tb_link_queue__DOT__check_cell__76__id))) {
                                vlSelfRef.__Vtask_tb_link_queue__DOT__error__81__message 
                                    = VL_SFORMATF_N_NX("link %0d duplicated cell %0d, which was never re-sprayed",0,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__76__id) ;
                                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                                 64,
                                                 VL_TIME_UNITED_Q(1000),
                                                 -9,
                                                 -1,
                                                 &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__81__message));
                                }
                                vlSelfRef.tb_link_queue__DOT__errors 
                                    = ((IData)(1U) 
                                       + vlSelfRef.tb_link_queue__DOT__errors);
                            }
                            __Vtemp_9 = ((IData)(1U) 
                                         + vlSelfRef.tb_link_queue__DOT__received
                                         .at(__Vtask_tb_link_queue__DOT__check_cell__76__id));
                            vlSelfRef.tb_link_queue__DOT__received.at(__Vtask_tb_link_queue__DOT__check_cell__76__id) 
                                = __Vtemp_9;
                            goto __Vlabel2;
                        }
                        vlSelfRef.tb_link_queue__DOT__received.at(__Vtask_tb_link_queue__DOT__check_cell__76__id) = 1U;
                        if ((! vlSelfRef.tb_link_queue__DOT__resprayed.exists(__Vtask_tb_link_queue__DOT__check_cell__76__id))) {
                            if (VL_LTES_III(32, __Vtask_tb_link_queue__DOT__check_cell__76__id, 
                                            ((2U >= 
                                              (3U & __Vtask_tb_link_queue__DOT__check_cell__76__l))
                                              ? vlSelfRef.tb_link_queue__DOT__last_in_order
                                             [(3U & __Vtask_tb_link_queue__DOT__check_cell__76__l)]
                                              : 0U))) {
                                vlSelfRef.__Vtask_tb_link_queue__DOT__error__82__message 
                                    = VL_SFORMATF_N_NX("link %0d delivered cell %0d after cell %0d",0,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__76__l,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__76__id,
                                                       32,
                                                       ((2U 
                                                         >= 
                                                         (3U 
                                                          & __Vtask_tb_link_queue__DOT__check_cell__76__l))
                                                         ? vlSelfRef.tb_link_queue__DOT__last_in_order
                                                        [
                                                        (3U 
                                                         & __Vtask_tb_link_queue__DOT__check_cell__76__l)]
                                                         : 0U)) ;
                                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                                 64,
                                                 VL_TIME_UNITED_Q(1000),
                                                 -9,
                                                 -1,
                                                 &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__82__message));
                                }
                                vlSelfRef.tb_link_queue__DOT__errors 
                                    = ((IData)(1U) 
                                       + vlSelfRef.tb_link_queue__DOT__errors);
                            }
                            __Vtask_tb_link_queue__DOT__check_cell__76____Vlvbound_h384efadf__0 
                                = __Vtask_tb_link_queue__DOT__check_cell__76__id;
                            if (VL_LIKELY(((2U >= (3U 
                                                   & __Vtask_tb_link_queue__DOT__check_cell__76__l))))) {
                                vlSelfRef.tb_link_queue__DOT__last_in_order[(3U 
                                                                             & __Vtask_tb_link_queue__DOT__check_cell__76__l)] 
                                    = __Vtask_tb_link_queue__DOT__check_cell__76____Vlvbound_h384efadf__0;
                            }
                        }
                        __Vlabel2: ;
                    }
                }
                if (((4U == vlSelfRef.tb_link_queue__DOT__fault) 
                     & (0x00000050U == vlSelfRef.tb_link_queue__DOT__cells_merged))) {
                    vlSelfRef.tb_link_queue__DOT__held_cell[0U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[0U];
                    vlSelfRef.tb_link_queue__DOT__held_cell[1U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[1U];
                    vlSelfRef.tb_link_queue__DOT__held_cell[2U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[2U];
                    vlSelfRef.tb_link_queue__DOT__held_cell[3U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[3U];
                    vlSelfRef.tb_link_queue__DOT__held_cell[4U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[4U];
                    vlSelfRef.tb_link_queue__DOT__held_cell[5U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[5U];
                    vlSelfRef.tb_link_queue__DOT__held_cell[6U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[6U];
                    vlSelfRef.tb_link_queue__DOT__held_cell[7U] 
                        = vlSelfRef.tb_link_queue__DOT__merge_cell[7U];
                }
                if (((4U == vlSelfRef.tb_link_queue__DOT__fault) 
                     & (0x00000053U == vlSelfRef.tb_link_queue__DOT__cells_merged))) {
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[0U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[0U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[1U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[1U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[2U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[2U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[3U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[3U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[4U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[4U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[5U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[5U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[6U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[6U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__words[7U] 
                        = vlSelfRef.tb_link_queue__DOT__held_cell[7U];
                    __Vtask_tb_link_queue__DOT__check_cell__83__l 
                        = vlSelfRef.tb_link_queue__DOT__merge_link;
                    __Vtask_tb_link_queue__DOT__check_cell__83____Vlvbound_h384efadf__0 = 0U;
                    {
                        __Vtask_tb_link_queue__DOT__check_cell__83__id = 0U;
                        __Vtask_tb_link_queue__DOT__check_cell__83__id 
                            = (IData)((__Vtask_tb_link_queue__DOT__check_cell__83__words[0U] 
                                       >> 0x20U));
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[0U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 0U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 0 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[0U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 0U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[1U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 1U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 1 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[1U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 1U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[2U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 2U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 2 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[2U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 2U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[3U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 3U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 3 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[3U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 3U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[4U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 4U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 4 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[4U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 4U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[5U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 5U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 5 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[5U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 5U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[6U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 6U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 6 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[6U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 6U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((__Vtask_tb_link_queue__DOT__check_cell__83__words[7U] 
                             != ([&]() {
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__word = 7U;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__id 
                                            = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix = 0;
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__mix 
                                            = (((IData)(0x9e3779b1U) 
                                                * __Vfunc_tb_link_queue__DOT__cell_word__84__id) 
                                               + ((IData)(0x00009e37U) 
                                                  * __Vfunc_tb_link_queue__DOT__cell_word__84__word));
                                        __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout 
                                            = (((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__84__id)) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(
                                                                 ((__Vfunc_tb_link_queue__DOT__cell_word__84__word 
                                                                   << 0x00000018U) 
                                                                  | (0x00ffffffU 
                                                                     & __Vfunc_tb_link_queue__DOT__cell_word__84__mix)))));
                                    }(), __Vfunc_tb_link_queue__DOT__cell_word__84__Vfuncout))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message 
                                = VL_SFORMATF_N_NX("link %0d cell %0d word 7 is %x, not %x",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                   64,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__words[7U],
                                                   64,
                                                   ([&]() {
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__word = 7U;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__id 
                                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix = 0;
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__mix 
                                                = (
                                                   ((IData)(0x9e3779b1U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__id) 
                                                   + 
                                                   ((IData)(0x00009e37U) 
                                                    * __Vfunc_tb_link_queue__DOT__cell_word__86__word));
                                            __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout 
                                                = (
                                                   ((QData)((IData)(__Vfunc_tb_link_queue__DOT__cell_word__86__id)) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(
                                                                     ((__Vfunc_tb_link_queue__DOT__cell_word__86__word 
                                                                       << 0x00000018U) 
                                                                      | (0x00ffffffU 
                                                                         & __Vfunc_tb_link_queue__DOT__cell_word__86__mix)))));
                                        }(), __Vfunc_tb_link_queue__DOT__cell_word__86__Vfuncout)) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__85__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        if ((VL_GTS_III(32, 0U, __Vtask_tb_link_queue__DOT__check_cell__83__id) 
                             | VL_GTES_III(32, __Vtask_tb_link_queue__DOT__check_cell__83__id, vlSelfRef.tb_link_queue__DOT__next_id))) {
                            vlSelfRef.__Vtask_tb_link_queue__DOT__error__87__message 
                                = VL_SFORMATF_N_NX("link %0d delivered cell %0d, which was never made",0,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                   32,
                                                   __Vtask_tb_link_queue__DOT__check_cell__83__id) ;
                            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                VL_WRITEF_NX("  error at %0t: %@\n",0,
                                             64,VL_TIME_UNITED_Q(1000),
                                             -9,-1,
                                             &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__87__message));
                            }
                            vlSelfRef.tb_link_queue__DOT__errors 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
                            goto __Vlabel3;
                        }
                        vlSelfRef.tb_link_queue__DOT__cells_received 
                            = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__cells_received);
                        if (vlSelfRef.tb_link_queue__DOT__received.exists(__Vtask_tb_link_queue__DOT__check_cell__83__id)) {
                            vlSelfRef.tb_link_queue__DOT__duplicates 
                                = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__duplicates);
                            if ((! vlSelfRef.tb_link_queue__DOT__resprayed.exists(__Vtask_tb_link_queue__DOT__check_cell__83__id))) {
                                vlSelfRef.__Vtask_tb_link_queue__DOT__error__88__message 
                                    = VL_SFORMATF_N_NX("link %0d duplicated cell %0d, which was never re-sprayed",0,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__83__id) ;
                                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                                 64,
                                                 VL_TIME_UNITED_Q(1000),
                                                 -9,
                                                 -1,
                                                 &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__88__message));
                                }
                                vlSelfRef.tb_link_queue__DOT__errors 
                                    = ((IData)(1U) 
                                       + vlSelfRef.tb_link_queue__DOT__errors);
                            }
                            __Vtemp_10 = ((IData)(1U) 
                                          + vlSelfRef.tb_link_queue__DOT__received
                                          .at(__Vtask_tb_link_queue__DOT__check_cell__83__id));
                            vlSelfRef.tb_link_queue__DOT__received.at(__Vtask_tb_link_queue__DOT__check_cell__83__id) 
                                = __Vtemp_10;
                            goto __Vlabel3;
                        }
                        vlSelfRef.tb_link_queue__DOT__received.at(__Vtask_tb_link_queue__DOT__check_cell__83__id) = 1U;
                        if ((! vlSelfRef.tb_link_queue__DOT__resprayed.exists(__Vtask_tb_link_queue__DOT__check_cell__83__id))) {
                            if (VL_LTES_III(32, __Vtask_tb_link_queue__DOT__check_cell__83__id, 
                                            ((2U >= 
                                              (3U & __Vtask_tb_link_queue__DOT__check_cell__83__l))
                                              ? vlSelfRef.tb_link_queue__DOT__last_in_order
                                             [(3U & __Vtask_tb_link_queue__DOT__check_cell__83__l)]
                                              : 0U))) {
                                vlSelfRef.__Vtask_tb_link_queue__DOT__error__89__message 
                                    = VL_SFORMATF_N_NX("link %0d delivered cell %0d after cell %0d",0,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__83__l,
                                                       32,
                                                       __Vtask_tb_link_queue__DOT__check_cell__83__id,
                                                       32,
                                                       ((2U 
                                                         >= 
                                                         (3U 
                                                          & __Vtask_tb_link_queue__DOT__check_cell__83__l))
                                                         ? vlSelfRef.tb_link_queue__DOT__last_in_order
                                                        [
                                                        (3U 
                                                         & __Vtask_tb_link_queue__DOT__check_cell__83__l)]
                                                         : 0U)) ;
                                if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                                    VL_WRITEF_NX("  error at %0t: %@\n",0,
                                                 64,
                                                 VL_TIME_UNITED_Q(1000),
                                                 -9,
                                                 -1,
                                                 &(vlSelfRef.__Vtask_tb_link_queue__DOT__error__89__message));
                                }
                                vlSelfRef.tb_link_queue__DOT__errors 
                                    = ((IData)(1U) 
                                       + vlSelfRef.tb_link_queue__DOT__errors);
                            }
                            __Vtask_tb_link_queue__DOT__check_cell__83____Vlvbound_h384efadf__0 
                                = __Vtask_tb_link_queue__DOT__check_cell__83__id;
                            if (VL_LIKELY(((2U >= (3U 
                                                   & __Vtask_tb_link_queue__DOT__check_cell__83__l))))) {
                                vlSelfRef.tb_link_queue__DOT__last_in_order[(3U 
                                                                             & __Vtask_tb_link_queue__DOT__check_cell__83__l)] 
                                    = __Vtask_tb_link_queue__DOT__check_cell__83____Vlvbound_h384efadf__0;
                            }
                        }
                        __Vlabel3: ;
                    }
                }
                vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word = 0xffffffffU;
                vlSelfRef.__Vdly__tb_link_queue__DOT__merge_wait 
                    = vlSelfRef.tb_link_queue__DOT__merge_gap;
                vlSelfRef.__Vdly__tb_link_queue__DOT__merge_link 
                    = VL_MODDIVS_III(32, ((IData)(1U) 
                                          + vlSelfRef.tb_link_queue__DOT__merge_link), (IData)(3U));
            } else {
                vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word 
                    = ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__merge_word);
            }
        } else {
            vlSelfRef.__Vtask_tb_link_queue__DOT__error__90__message 
                = VL_SFORMATF_N_NX("RX FIFO %0d ran dry in mid-cell",0,
                                   32,vlSelfRef.tb_link_queue__DOT__merge_link) ;
            if (VL_UNLIKELY((VL_GTS_III(32, 0x00000014U, vlSelfRef.tb_link_queue__DOT__errors)))) {
                VL_WRITEF_NX("  error at %0t: %@\n",0,
                             64,VL_TIME_UNITED_Q(1000),
                             -9,-1,&(vlSelfRef.__Vtask_tb_link_queue__DOT__error__90__message));
            }
            vlSelfRef.tb_link_queue__DOT__errors = 
                ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__errors);
            vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word = 0xffffffffU;
        }
    } else if (VL_LTS_III(32, 0U, vlSelfRef.tb_link_queue__DOT__merge_wait)) {
        vlSelfRef.__Vdly__tb_link_queue__DOT__merge_wait 
            = (vlSelfRef.tb_link_queue__DOT__merge_wait 
               - (IData)(1U));
    } else {
        vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l 
            = VL_MODDIVS_III(32, ((IData)(2U) + vlSelfRef.tb_link_queue__DOT__merge_link), (IData)(3U));
        if (((8U <= ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l))
                      ? vlSelfRef.tb_link_queue__DOT__merge_level
                     [(3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)]
                      : 0U)) & ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)) 
                                && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__merge_valid) 
                                          >> (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)))))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__merge_link 
                = vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l;
            vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word = 0U;
        }
        vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l 
            = VL_MODDIVS_III(32, ((IData)(1U) + vlSelfRef.tb_link_queue__DOT__merge_link), (IData)(3U));
        if (((8U <= ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l))
                      ? vlSelfRef.tb_link_queue__DOT__merge_level
                     [(3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)]
                      : 0U)) & ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)) 
                                && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__merge_valid) 
                                          >> (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)))))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__merge_link 
                = vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l;
            vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word = 0U;
        }
        vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l 
            = VL_MODDIVS_III(32, vlSelfRef.tb_link_queue__DOT__merge_link, (IData)(3U));
        if (((8U <= ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l))
                      ? vlSelfRef.tb_link_queue__DOT__merge_level
                     [(3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)]
                      : 0U)) & ((2U >= (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)) 
                                && (1U & ((IData)(vlSelfRef.tb_link_queue__DOT__merge_valid) 
                                          >> (3U & vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l)))))) {
            vlSelfRef.__Vdly__tb_link_queue__DOT__merge_link 
                = vlSelfRef.tb_link_queue__DOT__unnamedblk8__DOT__unnamedblk9__DOT__l;
            vlSelfRef.__Vdly__tb_link_queue__DOT__merge_word = 0U;
        }
    }
    vlSelfRef.__Vdly__tb_link_queue__DOT____Vcellout__spray__reg_read_data 
        = ((1U & (((IData)(vlSelfRef.tb_link_queue__DOT__near_core_reset) 
                   | (IData)(vlSelfRef.tb_link_queue__DOT__core_reg_write)) 
                  | (~ (((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable) 
                         | (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray)) 
                        | (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_sprayed)))))
            ? 0U : ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_enable)
                     ? (IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__link_enable)
                     : ((IData)(vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__hit_respray)
                         ? vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__respray_held
                         : vlSelfRef.tb_link_queue__DOT__spray__DOT__registers__DOT__sprayed_held)));
}
