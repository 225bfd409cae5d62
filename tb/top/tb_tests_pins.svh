// RECEIVE PINS AT THE EDGES OF THE EYE
// Each PHY model moves its RXC edges against its data so that the data at
// each IDDRX1F changes exactly at the setup end or the hold end of the
// window that the receive budget allows. The testbench delays RXC by the
// routed clock less data path, and the RTL models delay the data by 25 ps
// a tap.
`ifdef HNIC_DUT
localparam int RX_IDDR_SETUP_PS = 200;
localparam int RX_IDDR_HOLD_PS = 200;
localparam int RX_HALF_PERIOD_PS = 4000;

task automatic test_rx_eye_edge(bit hold_end);
  longint counts_before[NPORTS][RXC_COUNT];
  int     lengths[6] = '{64, 65, 127, 1518, 300, 64};
  string  what = hold_end ? "hold end of the eye" : "setup end of the eye";

  // Clock edge at the IDDRX1F after the data change before it
  for (int p = 0; p < NPORTS; p++) begin
    int after = hold_end ? RX_HALF_PERIOD_PS - RX_IDDR_HOLD_PS : RX_IDDR_SETUP_PS;
    phy_edge(p, after - (RXC_ROUTE_PS[p] - 25 * int'(RX_DATA_TAPS[8*p +: 8])));
  end

  // The planted fault takes the clock of port 6 out of the eye, past the
  // next data change or ahead of its own.
  if ($test$plusargs("fault=outside_eye")) rxc_shift_ps[6] = hold_end ? 400 : -400;
  #200ns;

  rx_read_counters(counts_before);
  fork
    random_traffic(16);
    begin
      for (int p = 0; p < NPORTS; p++)
        foreach (lengths[i]) void'(rx_frame(p, lengths[i]));
      rx_drain(300.0e6);
    end
  join
  rx_settle();
  rx_check_counters(counts_before, what);

  for (int p = 0; p < NPORTS; p++) phy_edge(p, 2000);
  rxc_shift_ps[6] = 0;
  #200ns;
endtask

function automatic void phy_edge(int p, int edge_ps);
  case (p)
    0: g_phy[0].u_phy.rx_edge_ps = edge_ps;
    1: g_phy[1].u_phy.rx_edge_ps = edge_ps;
    2: g_phy[2].u_phy.rx_edge_ps = edge_ps;
    3: g_phy[3].u_phy.rx_edge_ps = edge_ps;
    4: g_phy[4].u_phy.rx_edge_ps = edge_ps;
    5: g_phy[5].u_phy.rx_edge_ps = edge_ps;
    6: g_phy[6].u_phy.rx_edge_ps = edge_ps;
    default: g_phy[7].u_phy.rx_edge_ps = edge_ps;
  endcase
endfunction
`endif
