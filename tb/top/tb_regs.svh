// Register addresses used by the testbench, kept here so a change of the
// register map is made in one place.

// IDENTITY AND SCRATCH
localparam logic [15:0] REG_ID           = 16'h0000;
localparam logic [15:0] REG_SCRATCH      = 16'h0004;
localparam logic [15:0] REG_VERSION      = 16'h0008;
localparam logic [15:0] REG_STATUS       = 16'h000C;  // 3 queue manager ready
localparam logic [15:0] REG_EPOCH        = 16'h0014;
localparam logic [15:0] REG_BUILD_ID     = 16'h0018;  // all ones in simulation

// SOFT RESETS, write one to pulse
localparam logic [15:0] REG_SOFT_RESET   = 16'h0010;
localparam int RST_BIT_CORE = 0;
localparam int RST_BIT_LRX  = 1;
localparam int RST_BIT_LTX  = 2;
localparam int RST_BIT_TX   = 3;
localparam int RST_BIT_RX0  = 8;          // rx_clk[n] at bit 8 + n

// BUFFER ERRORS
localparam logic [15:0] REG_ECC_SEC_COUNT = 16'h0020;
localparam logic [15:0] REG_ECC_DED_COUNT = 16'h0024;
localparam logic [15:0] REG_ECC_STICKY    = 16'h0028;  // bit 0 DED seen, write 1 to clear
localparam logic [15:0] REG_ECC_DED_ADDR  = 16'h002C;

// MDIO
localparam logic [15:0] REG_MDIO_CMD      = 16'h0030;  // 26 read, 25:21 PHY, 20:16 register, 15:0 data
localparam logic [15:0] REG_MDIO_DATA     = 16'h0034;  // 31 busy, 15:0 read data

// FORWARD LINK COUNTERS
localparam logic [15:0] REG_LINK_HCHECK_ERR = 16'h0040;
localparam logic [15:0] REG_LINK_CRC_ERR    = 16'h0044;
localparam logic [15:0] REG_LINK_LEN_ERR    = 16'h0048;
localparam logic [15:0] REG_LINK_OVERFLOW   = 16'h004C;

// PER PORT, base + 0x40 * port
localparam logic [15:0] REG_PORT_BASE     = 16'h0100;
localparam logic [15:0] REG_PORT_STRIDE   = 16'h0040;
localparam logic [15:0] PREG_PAGE_LIMIT   = 16'h0000;
localparam logic [15:0] PREG_SHAPE_CTRL   = 16'h0004;  // bit 0 enable
localparam logic [15:0] PREG_SHAPE_RATE   = 16'h0008;
localparam logic [15:0] PREG_SHAPE_BURST  = 16'h000C;
localparam logic [15:0] PREG_TX_OK        = 16'h0010;
localparam logic [15:0] PREG_TX_CUT       = 16'h0014;
localparam logic [15:0] PREG_TX_DROP      = 16'h0018;
localparam logic [15:0] PREG_TX_BYTES     = 16'h001C;  // frame bytes of TX_OK frames, no FCS
localparam logic [15:0] PREG_DISC_CRC     = 16'h0020;
localparam logic [15:0] PREG_DISC_LEN     = 16'h0024;
localparam logic [15:0] PREG_DISC_LINK    = 16'h0028;
localparam logic [15:0] PREG_DISC_QUOTA   = 16'h002C;
localparam logic [15:0] PREG_DISC_OVERFLOW = 16'h0030;
localparam logic [15:0] PREG_TX_DELAY     = 16'h0034;  // TXC delay, fields as RX_DELAY

// RECEIVE COUNTERS PER PORT, base + 0x40 * port
localparam logic [15:0] REG_RX_BASE       = 16'h0400;
localparam logic [15:0] RREG_RX_OK        = 16'h0000;
localparam logic [15:0] RREG_RX_BYTES     = 16'h0004;  // data bytes of RX_OK frames, no FCS
localparam logic [15:0] RREG_RX_FCS_ERR   = 16'h0008;
localparam logic [15:0] RREG_RX_LEN_ERR   = 16'h000C;
localparam logic [15:0] RREG_RX_ERR       = 16'h0010;
localparam logic [15:0] RREG_RX_OVERRUN   = 16'h0014;
localparam logic [15:0] RREG_RET_OVERRUN  = 16'h0018;
localparam logic [15:0] RREG_RET_CUT      = 16'h001C;
localparam logic [15:0] RREG_RX_DELAY     = 16'h0020;  // write 6:0 target; read 6:0 tap, 16 busy, 30:24 target

function automatic logic [15:0] port_reg(int port, logic [15:0] offset);
  return REG_PORT_BASE + REG_PORT_STRIDE * 16'(port) + offset;
endfunction

function automatic logic [15:0] rx_reg(int port, logic [15:0] offset);
  return REG_RX_BASE + REG_PORT_STRIDE * 16'(port) + offset;
endfunction
