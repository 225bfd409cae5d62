// Shared sizes, link word layout and internal record types.
package hnic_pkg;

  // SIZES
  localparam int NPORTS        = 8;
  localparam int WORD_BYTES    = 32;
  localparam int PAGE_WORDS    = 8;
  localparam int PAGE_BYTES    = 256;
  localparam int NPAGES        = 896;
  localparam int NWORDS        = 7168;
  localparam int BANK_WORDS    = 512;
  localparam int NBANKS        = 14;
  localparam int RING_DEPTH    = 1024;
  localparam int LIMIT_DEFAULT = 112;
  localparam int LIMIT_MIN     = 38;
  localparam int LIMIT_MAX     = 240;
  localparam int FRAME_MIN     = 60;
  localparam int FRAME_MAX     = 9212;
  localparam int SEG_MAX       = 256;
  localparam int BUF_RD_LATENCY = 6;   // rd_en to rd_valid in pkt_buffer

  typedef logic [9:0]  page_t;
  typedef logic [12:0] waddr_t;        // page * 8 + word
  typedef logic [13:0] flen_t;
  typedef logic [23:0] credit_t;       // byte counters, modulo 2^24

  // LINK WORD
  localparam logic [3:0] WT_IDLE   = 4'h0;
  localparam logic [3:0] WT_SEG    = 4'h1;
  localparam logic [3:0] WT_CTRL   = 4'h2;
  localparam logic [3:0] WT_STATUS = 4'h3;
  localparam logic [3:0] WT_RESP   = 4'h4;

  localparam logic [7:0]  HCHECK_XOR = 8'hA5;
  localparam logic [71:0] TRAIN_WORD  = {18{4'b0001}};
  localparam logic [71:0] MARKER_WORD = {18{4'b0111}};
  localparam int TRAIN_BLOCK   = 16;   // 12 training, 1 marker, 3 idle
  localparam int STATUS_PERIOD = 128;  // return link words per status word
  localparam int STOP_ZEROS    = 30;   // all-zero words a host sends after its clock stops

  // CRC-8, x^8 + x^2 + x + 1, MSB first, zero start value
  function automatic logic [7:0] hcheck(input logic [63:0] w);
    logic [7:0] c;
    c = 8'h00;
    for (int i = 63; i >= 0; i--) begin
      logic fb;
      fb = c[7] ^ w[i];
      c  = {c[6:0], 1'b0} ^ (fb ? 8'h07 : 8'h00);
    end
    return c ^ HCHECK_XOR;
  endfunction

  // SEGMENT FIFO ENTRY (link_rx to seg_packer)
  localparam logic ENTRY_DATA  = 1'b0;
  localparam logic ENTRY_ABORT = 1'b1;

  localparam logic [1:0] SEG_OK       = 2'd0;
  localparam logic [1:0] SEG_CRC_ERR  = 2'd1;
  localparam logic [1:0] SEG_LEN_ERR  = 2'd2;
  localparam logic [1:0] SEG_OVERFLOW = 2'd3;

  localparam logic [1:0] ABORT_LINK     = 2'd0;
  localparam logic [1:0] ABORT_LEN      = 2'd1;
  localparam logic [1:0] ABORT_OVERFLOW = 2'd2;

  typedef struct packed {
    logic         kind;        // ENTRY_DATA or ENTRY_ABORT
    logic [2:0]   port;
    logic         sos;         // first entry of a segment
    logic         eos;         // last entry of a segment
    logic         first;       // segment flags, on every entry
    logic         last;
    flen_t        frame_len;   // on sos of a first segment
    logic [4:0]   count;       // bytes, 1 to 18
    logic [1:0]   status;      // on eos
    logic [7:0]   abort_mask;  // ENTRY_ABORT only
    logic [1:0]   abort_cause;
    logic [143:0] data;        // byte i at [8i+7:8i], zero above count
  } seg_entry_t;

  // DESCRIPTOR, one ring entry of 36 bits
  typedef struct packed {
    logic [3:0] spare;         // zero
    page_t      start_page;
    logic [7:0] start_byte;    // byte within the page
    flen_t      length;
  } desc_t;

  // DISCARD CAUSES
  localparam logic [2:0] DISC_CRC      = 3'd0;
  localparam logic [2:0] DISC_LEN      = 3'd1;
  localparam logic [2:0] DISC_LINK     = 3'd2;
  localparam logic [2:0] DISC_QUOTA    = 3'd3;
  localparam logic [2:0] DISC_OVERFLOW = 3'd4;

  // TX FIFO CONTROL CODES, entries are {ctl, byte}
  localparam logic [7:0] TXF_END_GOOD = 8'h00;
  localparam logic [7:0] TXF_END_BAD  = 8'h01;
  localparam logic [7:0] TXF_START    = 8'h02;
  localparam logic [7:0] TXF_PAD      = 8'hFF;
  localparam int TXF_WHOLE_MAX   = 2000; // longer frames start at the threshold
  localparam int TXF_START_LEVEL = 1024;

  // RGMII RECEIVE DELAY
  // RXD and RX_CTL taps of 25 ps of each port. They take back the routed RXC
  // path and are chosen over the delays of both speed grades, because one
  // image serves both (section *Receive timing budget* of the MAC). They are
  // the DEL_VALUE of the delay cells and the reset value of RX_DELAY.
  // One byte a port, port 0 in the low byte, because Icarus takes no array
  // parameter.
  localparam logic [8*NPORTS-1:0] RX_DATA_TAPS = {8'd101, 8'd96, 8'd63, 8'd57, 8'd49, 8'd22, 8'd22, 8'd22};

  // RGMII TRANSMIT DELAY
  // TXC is delayed 80 taps, 2.0 ns after the data edges, on every port, so
  // the PHY needs no delay of its own. DEL_VALUE and reset value of TX_DELAY.
  localparam int TXC_TAPS = 80;

endpackage
