// Frames handed between the behavioural FPGA and its behavioural MACs.
`timescale 1ps/1fs
package loop_pkg;
  typedef struct {
    byte unsigned data[$];
    int           tag;       // credit released when sent
    bit           cut;
    int           gap;
    realtime      start_after;
  } mac_job_t;

  mac_job_t mac_jobs[8][$];
  bit       mac_hold[8];         // shaping on, taken as a full stop

  // RECEIVE SIDE
  typedef struct {
    byte unsigned data[$];       // 1 to 9 bytes
    bit           first;
    bit           last;
    bit           bad;           // on the last word
  } ret_word_t;

  localparam int RX_OK       = 0;
  localparam int RX_FCS_ERR  = 2;
  localparam int RX_LEN_ERR  = 3;
  localparam int RX_ERR      = 4;

  longint   rx_counts[8][8];     // per port, at the register offset / 4
  bit       rx_held[8];          // receive side in reset
  bit       rx_fcs_first;        // planted fault, FCS checked ahead of RX_ER
endpackage
