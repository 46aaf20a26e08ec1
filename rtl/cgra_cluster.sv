// Cluster top: eight tiles, ingress, egress, sequencer and context library.
module cgra_cluster
  import cgra_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              noc_clk,
  input  logic                              noc_rst_n,

  // Ingress
  input  logic [127:0]                      s_axis_tdata,
  input  logic [1:0]                        s_axis_tuser,
  input  logic                              s_axis_tlast,
  input  logic                              s_axis_tvalid,
  output logic                              s_axis_tready,

  // Egress
  output logic [127:0]                      m_axis_tdata,
  output logic [15:0]                       m_axis_tkeep,
  output logic [11:0]                       m_axis_tuser,
  output logic                              m_axis_tlast,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,

  // NoC bus
  input  logic [4*NOC_W-1:0]                noc_in,
  output logic [4*NOC_W-1:0]                noc_out,

  // Memory BIST
  input  logic                              mbist_start,
  output logic                              mbist_done,
  output logic [1:0]                        mbist_fail,

  // Status
  output logic                              status_bad_packet,
  output logic                              status_refused_load,
  output logic                              status_overrun,
  output logic                              status_pair_error,
  output logic [7:0]                        status_overrun_count,

  // Scan, inserted after synthesis
  input  logic                              scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]    scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0]    scan_out
);

  // Reset
  // rst_n reaches the top through the synchroniser and one register, and
  // every tile through one register of its own and the tile's pin register.
  // The egress in the east strip has its own copy of the top register, so
  // the reset crosses the die from register to register.
  logic                 rst_sync_n;
  logic                 rst;
  logic                 rst_egress;
  logic [NUM_TILES-1:0] rst_tile_q;
  logic [NUM_TILES-1:0] rst_tile_delay_q;

  cgra_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_sync_n;
    rst_egress <= ~rst_sync_n;
    rst_tile_q <= {NUM_TILES{~rst_sync_n}};
    rst_tile_delay_q <= rst_tile_q;
  end

  logic noc_rst;

  assign noc_rst = ~noc_rst_n;

  // Ingress
  logic                 freeze;
  logic                 freeze_request;
  logic                 ingress_ready;
  logic                 inject_valid;
  logic                 inject_last;
  logic [127:0]         inject_data;
  logic                 write_hold;
  logic                 write_enable;
  logic [7:0]           write_row;
  logic [127:0]         write_data;
  logic                 load_valid;
  logic                 swap_valid;
  logic [4:0]           command_set;
  logic [SLOT_BITS-1:0] command_slot;
  logic [7:0]           command_mask;
  logic                 load_take;
  logic                 swap_take;
  logic                 swap_hold_next;
  logic                 bist_hold;
  logic                 ingress_bad_packet;
  logic                 ingress_tvalid;

  // rst_n gates the beat the ingress sees exactly as it gates s_axis_tready,
  // because the synchronised reset arrives three edges later and a refused
  // beat held over those edges would be taken and written.
  assign ingress_tvalid = s_axis_tvalid & rst_n;

  cgra_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (ingress_tvalid),
    .ready          (ingress_ready),
    .freeze         (freeze),
    .inject_valid   (inject_valid),
    .inject_last    (inject_last),
    .inject_data    (inject_data),
    .write_hold     (write_hold),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .load_valid     (load_valid),
    .swap_valid     (swap_valid),
    .command_set    (command_set),
    .command_slot   (command_slot),
    .command_mask   (command_mask),
    .load_take      (load_take),
    .swap_take      (swap_take),
    .swap_hold_next (swap_hold_next),
    .bist_hold      (bist_hold),
    .bad_packet     (ingress_bad_packet)
  );

  // No transfer completes while rst_n is low, even before the synchronised
  // reset arrives.
  assign s_axis_tready = ingress_ready & rst_n;

  // Sequencer
  logic                       load_reading;
  logic                       read_fire;
  logic [8:0]                 read_address;
  logic [2:0]                 read_column;
  logic [1:0]                 read_slice;
  logic                       skid_valid;
  logic [63:0]                skid_data;
  logic [2:0]                 skid_column;
  logic [1:0]                 skid_slice;
  logic                       skid_pop;
  logic [PE_ROWS*CHAIN_W-1:0] chain_inject;
  logic                       ctl_swap;
  logic [SLOT_BITS-1:0]       ctl_slot;
  logic [NUM_TILES-1:0]       ctl_active;
  logic [NUM_TILES-1:0]       ctl_drained;
  logic [NUM_TILES-1:0]       tile_enable;
  logic                       sequencer_bad_packet;
  logic                       refused_load;
  logic                       bist_active;

  cgra_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .freeze_request (freeze_request),
    .freeze         (freeze),
    .load_valid     (load_valid),
    .swap_valid     (swap_valid),
    .command_set    (command_set),
    .command_slot   (command_slot),
    .command_mask   (command_mask),
    .load_take      (load_take),
    .swap_take      (swap_take),
    .swap_hold_next (swap_hold_next),
    .inject_valid   (inject_valid),
    .bist_active    (bist_active),
    .load_reading   (load_reading),
    .read_fire      (read_fire),
    .read_address   (read_address),
    .read_column    (read_column),
    .read_slice     (read_slice),
    .skid_valid     (skid_valid),
    .skid_data      (skid_data),
    .skid_column    (skid_column),
    .skid_slice     (skid_slice),
    .skid_pop       (skid_pop),
    .chain_inject   (chain_inject),
    .ctl_swap       (ctl_swap),
    .ctl_slot       (ctl_slot),
    .ctl_active     (ctl_active),
    .ctl_drained    (ctl_drained),
    .tile_enable    (tile_enable),
    .bad_packet     (sequencer_bad_packet),
    .refused_load   (refused_load)
  );

  assign write_hold = load_reading | bist_active;

  // Library and memory test
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_row;
  logic        bist_background;
  logic [63:0] bist_rdata0;
  logic [63:0] bist_rdata1;
  logic        library_idle;

  cgra_library u_library (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .write_enable    (write_enable),
    .write_row       (write_row),
    .write_data      (write_data),
    .read_fire       (read_fire),
    .read_address    (read_address),
    .read_column     (read_column),
    .read_slice      (read_slice),
    .skid_valid      (skid_valid),
    .skid_data       (skid_data),
    .skid_column     (skid_column),
    .skid_slice      (skid_slice),
    .skid_pop        (skid_pop),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_background (bist_background),
    .bist_rdata0     (bist_rdata0),
    .bist_rdata1     (bist_rdata1)
  );

  // The test starts only in a cycle in which the ingress can take no beat and
  // holds no library write or load, so it never meets a library access.
  assign library_idle = ~ingress_ready & ~load_valid & ~write_enable & ~load_reading;

  // rst_n gates the start that the memory test sees, because the synchronised
  // reset arrives three edges later and a start sampled during the reset
  // would launch a test that writes the library.
  logic bist_start;

  assign bist_start = mbist_start & rst_n;

  cgra_mbist u_mbist (
    .clk             (clk),
    .rst             (rst),
    .start           (bist_start),
    .library_idle    (library_idle),
    .hold            (bist_hold),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .active          (bist_active),
    .sram_enable     (bist_enable),
    .sram_write      (bist_write),
    .sram_row        (bist_row),
    .sram_background (bist_background),
    .rdata0          (bist_rdata0),
    .rdata1          (bist_rdata1)
  );

  // Egress
  logic [PE_ROWS*RES_W-1:0] result;
  logic                     egress_valid;
  logic                     egress_tready;

  // The egress pops only on a transfer the port shows
  assign egress_tready = m_axis_tready & rst_n;

  cgra_egress u_egress (
    .clk            (clk),
    .rst            (rst_egress),
    .scan_en        (scan_en),
    .result         (result),
    .freeze_request (freeze_request),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .valid          (egress_valid),
    .m_axis_tready  (egress_tready)
  );

  assign m_axis_tvalid = egress_valid & rst_n;
  assign m_axis_tlast = 1'b1;

  // Status
  logic [2*NUM_TILES-1:0] ctl_error;
  logic [NUM_TILES-1:0]   tile_gate_enable;

  cgra_status u_status (
    .clk                  (clk),
    .rst                  (rst),
    .ingress_bad_packet   (ingress_bad_packet),
    .sequencer_bad_packet (sequencer_bad_packet),
    .refused_load         (refused_load),
    .tile_error           (ctl_error),
    .tile_enable          (tile_gate_enable),
    .status_bad_packet    (status_bad_packet),
    .status_refused_load  (status_refused_load),
    .status_overrun       (status_overrun),
    .status_pair_error    (status_pair_error),
    .status_overrun_count (status_overrun_count)
  );

  // Tile clock gates
  // A tile is clocked while its reset is asserted and for one cycle after,
  // so that its pin register and every register behind it see the reset.
  logic [NUM_TILES-1:0] tile_clk;

  assign tile_gate_enable = rst_tile_q | rst_tile_delay_q | tile_enable;

  cgra_clock_gate u_tile_gate_0 (
    .clk         (clk),
    .enable      (tile_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  cgra_clock_gate u_tile_gate_1 (
    .clk         (clk),
    .enable      (tile_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  cgra_clock_gate u_tile_gate_2 (
    .clk         (clk),
    .enable      (tile_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  cgra_clock_gate u_tile_gate_3 (
    .clk         (clk),
    .enable      (tile_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  cgra_clock_gate u_tile_gate_4 (
    .clk         (clk),
    .enable      (tile_gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  cgra_clock_gate u_tile_gate_5 (
    .clk         (clk),
    .enable      (tile_gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  cgra_clock_gate u_tile_gate_6 (
    .clk         (clk),
    .enable      (tile_gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[6])
  );

  cgra_clock_gate u_tile_gate_7 (
    .clk         (clk),
    .enable      (tile_gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[7])
  );

  // Array wiring
  logic [2*LINK_W-1:0]  link_w_in [NUM_TILES];
  logic [2*LINK_W-1:0]  link_w_out [NUM_TILES];
  logic [2*LINK_W-1:0]  link_e_in [NUM_TILES];
  logic [2*LINK_W-1:0]  link_e_out [NUM_TILES];
  logic [2*LINK_W-1:0]  link_n_in [NUM_TILES];
  logic [2*LINK_W-1:0]  link_n_out [NUM_TILES];
  logic [2*LINK_W-1:0]  link_s_in [NUM_TILES];
  logic [2*LINK_W-1:0]  link_s_out [NUM_TILES];
  logic [2*CHAIN_W-1:0] chain_in [NUM_TILES];
  logic [2*CHAIN_W-1:0] chain_out [NUM_TILES];
  logic [2*RES_W-1:0]   res_in [NUM_TILES];
  logic [2*RES_W-1:0]   res_out [NUM_TILES];
  logic [NOC_W-1:0]     tile_noc_in [NUM_TILES];
  logic [NOC_W-1:0]     tile_noc_out [NUM_TILES];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_in [NUM_TILES];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out [NUM_TILES];

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < TILE_COLS; column++) begin : g_column
      localparam int T = row * TILE_COLS + column;

      // West side, fed by the injection registers at column 0
      if (column == 0) begin : g_west_edge
        for (genvar local_row = 0; local_row < 2; local_row++) begin : g_lane
          localparam int LANE = 2 * row + local_row;
          assign link_w_in[T][local_row*LINK_W +: LINK_W] = {inject_valid, inject_last, inject_data[32*LANE +: 32]};
        end
        assign chain_in[T] = chain_inject[2*row*CHAIN_W +: 2*CHAIN_W];
        assign res_in[T] = '0;
        assign tile_scan_in[T] = scan_in[row*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS];
      end else begin : g_west_tile
        assign link_w_in[T] = link_e_out[T-1];
        assign chain_in[T] = chain_out[T-1];
        assign res_in[T] = res_out[T-1];
        assign tile_scan_in[T] = tile_scan_out[T-1];
      end

      // East side
      if (column == TILE_COLS - 1) begin : g_east_edge
        assign link_e_in[T] = '0;
        assign result[2*row*RES_W +: 2*RES_W] = res_out[T];
        assign scan_out[row*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = tile_scan_out[T];
      end else begin : g_east_tile
        assign link_e_in[T] = link_w_out[T+1];
      end

      // North and south sides, and the NoC column
      if (row == 0) begin : g_north_edge
        assign link_n_in[T] = '0;
        assign link_s_in[T] = link_n_out[T+TILE_COLS];
        assign tile_noc_in[T] = noc_in[column*NOC_W +: NOC_W];
      end else begin : g_south_edge
        assign link_n_in[T] = link_s_out[T-TILE_COLS];
        assign link_s_in[T] = '0;
        assign tile_noc_in[T] = tile_noc_out[T-TILE_COLS];
        assign noc_out[column*NOC_W +: NOC_W] = tile_noc_out[T];
      end
    end
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[CLUSTER_SCAN_CHAINS-1:TILE_ROWS*TILE_SCAN_CHAINS] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic top_scan_in_unused;
  assign top_scan_in_unused = ^scan_in[CLUSTER_SCAN_CHAINS-1:TILE_ROWS*TILE_SCAN_CHAINS];
  // verilator lint_on UNUSEDSIGNAL

  // Tiles, row 0 north and column 0 west
  cgra_tile u_tile_r0_c0 (
    .clk         (tile_clk[0]),
    .rst         (rst_tile_q[0]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[0]),
    .link_w_out  (link_w_out[0]),
    .link_e_in   (link_e_in[0]),
    .link_e_out  (link_e_out[0]),
    .link_n_in   (link_n_in[0]),
    .link_n_out  (link_n_out[0]),
    .link_s_in   (link_s_in[0]),
    .link_s_out  (link_s_out[0]),
    .chain_in    (chain_in[0]),
    .chain_out   (chain_out[0]),
    .res_in      (res_in[0]),
    .res_out     (res_out[0]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[0]),
    .ctl_drained (ctl_drained[0]),
    .ctl_error   (ctl_error[2*0 +: 2]),
    .noc_in      (tile_noc_in[0]),
    .noc_out     (tile_noc_out[0]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[0]),
    .scan_out    (tile_scan_out[0])
  );

  cgra_tile u_tile_r0_c1 (
    .clk         (tile_clk[1]),
    .rst         (rst_tile_q[1]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[1]),
    .link_w_out  (link_w_out[1]),
    .link_e_in   (link_e_in[1]),
    .link_e_out  (link_e_out[1]),
    .link_n_in   (link_n_in[1]),
    .link_n_out  (link_n_out[1]),
    .link_s_in   (link_s_in[1]),
    .link_s_out  (link_s_out[1]),
    .chain_in    (chain_in[1]),
    .chain_out   (chain_out[1]),
    .res_in      (res_in[1]),
    .res_out     (res_out[1]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[1]),
    .ctl_drained (ctl_drained[1]),
    .ctl_error   (ctl_error[2*1 +: 2]),
    .noc_in      (tile_noc_in[1]),
    .noc_out     (tile_noc_out[1]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[1]),
    .scan_out    (tile_scan_out[1])
  );

  cgra_tile u_tile_r0_c2 (
    .clk         (tile_clk[2]),
    .rst         (rst_tile_q[2]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[2]),
    .link_w_out  (link_w_out[2]),
    .link_e_in   (link_e_in[2]),
    .link_e_out  (link_e_out[2]),
    .link_n_in   (link_n_in[2]),
    .link_n_out  (link_n_out[2]),
    .link_s_in   (link_s_in[2]),
    .link_s_out  (link_s_out[2]),
    .chain_in    (chain_in[2]),
    .chain_out   (chain_out[2]),
    .res_in      (res_in[2]),
    .res_out     (res_out[2]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[2]),
    .ctl_drained (ctl_drained[2]),
    .ctl_error   (ctl_error[2*2 +: 2]),
    .noc_in      (tile_noc_in[2]),
    .noc_out     (tile_noc_out[2]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[2]),
    .scan_out    (tile_scan_out[2])
  );

  cgra_tile u_tile_r0_c3 (
    .clk         (tile_clk[3]),
    .rst         (rst_tile_q[3]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[3]),
    .link_w_out  (link_w_out[3]),
    .link_e_in   (link_e_in[3]),
    .link_e_out  (link_e_out[3]),
    .link_n_in   (link_n_in[3]),
    .link_n_out  (link_n_out[3]),
    .link_s_in   (link_s_in[3]),
    .link_s_out  (link_s_out[3]),
    .chain_in    (chain_in[3]),
    .chain_out   (chain_out[3]),
    .res_in      (res_in[3]),
    .res_out     (res_out[3]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[3]),
    .ctl_drained (ctl_drained[3]),
    .ctl_error   (ctl_error[2*3 +: 2]),
    .noc_in      (tile_noc_in[3]),
    .noc_out     (tile_noc_out[3]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[3]),
    .scan_out    (tile_scan_out[3])
  );

  cgra_tile u_tile_r1_c0 (
    .clk         (tile_clk[4]),
    .rst         (rst_tile_q[4]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[4]),
    .link_w_out  (link_w_out[4]),
    .link_e_in   (link_e_in[4]),
    .link_e_out  (link_e_out[4]),
    .link_n_in   (link_n_in[4]),
    .link_n_out  (link_n_out[4]),
    .link_s_in   (link_s_in[4]),
    .link_s_out  (link_s_out[4]),
    .chain_in    (chain_in[4]),
    .chain_out   (chain_out[4]),
    .res_in      (res_in[4]),
    .res_out     (res_out[4]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[4]),
    .ctl_drained (ctl_drained[4]),
    .ctl_error   (ctl_error[2*4 +: 2]),
    .noc_in      (tile_noc_in[4]),
    .noc_out     (tile_noc_out[4]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[4]),
    .scan_out    (tile_scan_out[4])
  );

  cgra_tile u_tile_r1_c1 (
    .clk         (tile_clk[5]),
    .rst         (rst_tile_q[5]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[5]),
    .link_w_out  (link_w_out[5]),
    .link_e_in   (link_e_in[5]),
    .link_e_out  (link_e_out[5]),
    .link_n_in   (link_n_in[5]),
    .link_n_out  (link_n_out[5]),
    .link_s_in   (link_s_in[5]),
    .link_s_out  (link_s_out[5]),
    .chain_in    (chain_in[5]),
    .chain_out   (chain_out[5]),
    .res_in      (res_in[5]),
    .res_out     (res_out[5]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[5]),
    .ctl_drained (ctl_drained[5]),
    .ctl_error   (ctl_error[2*5 +: 2]),
    .noc_in      (tile_noc_in[5]),
    .noc_out     (tile_noc_out[5]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[5]),
    .scan_out    (tile_scan_out[5])
  );

  cgra_tile u_tile_r1_c2 (
    .clk         (tile_clk[6]),
    .rst         (rst_tile_q[6]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[6]),
    .link_w_out  (link_w_out[6]),
    .link_e_in   (link_e_in[6]),
    .link_e_out  (link_e_out[6]),
    .link_n_in   (link_n_in[6]),
    .link_n_out  (link_n_out[6]),
    .link_s_in   (link_s_in[6]),
    .link_s_out  (link_s_out[6]),
    .chain_in    (chain_in[6]),
    .chain_out   (chain_out[6]),
    .res_in      (res_in[6]),
    .res_out     (res_out[6]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[6]),
    .ctl_drained (ctl_drained[6]),
    .ctl_error   (ctl_error[2*6 +: 2]),
    .noc_in      (tile_noc_in[6]),
    .noc_out     (tile_noc_out[6]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[6]),
    .scan_out    (tile_scan_out[6])
  );

  cgra_tile u_tile_r1_c3 (
    .clk         (tile_clk[7]),
    .rst         (rst_tile_q[7]),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in[7]),
    .link_w_out  (link_w_out[7]),
    .link_e_in   (link_e_in[7]),
    .link_e_out  (link_e_out[7]),
    .link_n_in   (link_n_in[7]),
    .link_n_out  (link_n_out[7]),
    .link_s_in   (link_s_in[7]),
    .link_s_out  (link_s_out[7]),
    .chain_in    (chain_in[7]),
    .chain_out   (chain_out[7]),
    .res_in      (res_in[7]),
    .res_out     (res_out[7]),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active[7]),
    .ctl_drained (ctl_drained[7]),
    .ctl_error   (ctl_error[2*7 +: 2]),
    .noc_in      (tile_noc_in[7]),
    .noc_out     (tile_noc_out[7]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[7]),
    .scan_out    (tile_scan_out[7])
  );

endmodule
