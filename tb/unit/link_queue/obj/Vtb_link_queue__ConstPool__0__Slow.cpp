// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Constant pool

#include "verilated.h"

extern const VlUnpacked<CData/*0:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h1225ba16_0 = {{
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U
}};

extern const VlUnpacked<CData/*2:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h3de31b65_0 = {{
    0U, 0U, 1U, 0U, 1U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 2U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 3U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 4U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 5U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 6U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 7U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U
}};

extern const VlUnpacked<CData/*3:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h5225827b_0 = {{
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0eU, 0x0fU, 0x0fU, 0x0fU,
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0eU, 0x0fU, 0x0fU, 0x0fU,
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0eU, 0x0fU, 0x0fU, 0x0fU,
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0eU, 0x0fU, 0x0fU, 0x0fU,
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0eU, 0x0fU, 0x0fU, 0x0fU,
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0eU, 0x0fU, 0x0fU, 0x0fU,
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0eU, 0x0fU, 0x0fU, 0x0fU,
    0x0cU, 0x0fU, 0x0fU, 0x0fU, 0x0fU, 0x0fU, 0x0fU, 0x0fU
}};

extern const VlUnpacked<CData/*0:0*/, 64> Vtb_link_queue__ConstPool__TABLE_h611732e7_0 = {{
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U,
    0U, 0U, 1U, 0U, 0U, 0U, 1U, 0U
}};

extern const VlUnpacked<CData/*0:0*/, 128> Vtb_link_queue__ConstPool__TABLE_h827c2f53_0 = {{
    1U, 1U, 1U, 1U, 1U, 1U, 1U, 1U,
    1U, 1U, 1U, 1U, 1U, 1U, 1U, 1U,
    1U, 1U, 1U, 1U, 1U, 1U, 1U, 1U,
    1U, 1U, 1U, 1U, 1U, 1U, 1U, 1U,
    1U, 1U, 1U, 1U, 1U, 1U, 1U, 1U,
    1U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U,
    0U, 0U, 0U, 0U, 0U, 0U, 0U, 0U
}};
