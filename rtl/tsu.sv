module tsu #(
  parameter int NUM_LANES = 2,
  parameter bit BOX_COPIES = tsu_config::BOX_COPIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [255:0] s_vtx_tdata,
  input  logic         s_vtx_tvalid,
  output logic         s_vtx_tready,
  input  logic         s_vtx_tlast,

  output logic [511:0] m_rec_tdata,
  output logic         m_rec_tvalid,
  input  logic         m_rec_tready,

  output logic [63:0]  m_bin_tdata,
  output logic [7:0]   m_bin_tkeep,
  output logic [7:0]   m_bin_tuser,
  output logic         m_bin_tlast,
  output logic         m_bin_tvalid,
  input  logic         m_bin_tready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // crossings and registers
  logic        core_rst;
  logic [41:0] cfg;
  logic        cfg_valid;
  logic        flush_req;
  logic        core_busy;
  logic [31:0] count_triangles;
  logic [31:0] count_survivors;
  logic [31:0] count_batches;

  logic        fabric_reset;
  logic [41:0] cfg_regs;
  logic        cfg_write;
  logic        flush_write;
  logic        config_pending;
  logic        status_ready;
  logic        status_busy;
  logic [31:0] status_triangles;
  logic [31:0] status_survivors;
  logic [31:0] status_batches;

  tsu_cdc u_cdc (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .test_en          (scan_en),
    .fabric_reset     (fabric_reset),
    .core_rst         (core_rst),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid),
    .flush_req        (flush_req),
    .busy             (core_busy),
    .triangles        (count_triangles),
    .survivors        (count_survivors),
    .batches          (count_batches),
    .cfg_regs         (cfg_regs),
    .cfg_write        (cfg_write),
    .flush_write      (flush_write),
    .config_pending   (config_pending),
    .status_ready     (status_ready),
    .status_busy      (status_busy),
    .status_triangles (status_triangles),
    .status_survivors (status_survivors),
    .status_batches   (status_batches)
  );

  tsu_ahb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .fabric_reset   (fabric_reset),
    .test_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .cfg_regs       (cfg_regs),
    .cfg_write      (cfg_write),
    .flush_write    (flush_write),
    .config_pending (config_pending),
    .core_ready     (status_ready),
    .core_busy      (status_busy),
    .triangles      (status_triangles),
    .survivors      (status_survivors),
    .batches        (status_batches)
  );

  // vertex input
  logic                 fifo_stall;
  logic                 admit_stall;
  logic [NUM_LANES-1:0] lane_valid;
  logic [167:0]         lane_vtx;
  logic [41:0]          lane_cfg;
  logic                 lane_last;
  logic                 lane_marker;
  logic                 tag_valid;
  logic [87:0]          tag_data;
  logic                 vtx_busy;

  tsu_vtx_in #(
    .NUM_LANES (NUM_LANES)
  ) u_vtx_in (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_en         (scan_en),
    .s_vtx_tdata     (s_vtx_tdata),
    .s_vtx_tvalid    (s_vtx_tvalid),
    .s_vtx_tlast     (s_vtx_tlast),
    .s_vtx_tready    (s_vtx_tready),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .flush_req       (flush_req),
    .fifo_stall      (fifo_stall),
    .admit_stall     (admit_stall),
    .lane_valid      (lane_valid),
    .lane_vtx        (lane_vtx),
    .lane_cfg        (lane_cfg),
    .lane_last       (lane_last),
    .lane_marker     (lane_marker),
    .tag_valid       (tag_valid),
    .tag_data        (tag_data),
    .count_triangles (count_triangles),
    .busy            (vtx_busy)
  );

  // setup lanes
  logic [NUM_LANES-1:0]        dec_valid;
  logic [NUM_LANES-1:0]        dec_survive;
  logic [NUM_LANES-1:0]        dec_close;
  logic [NUM_LANES-1:0]        dec_marker;
  logic [NUM_LANES-1:0][15:0]  dec_box;
  logic [NUM_LANES-1:0][27:0]  dec_pairs;
  logic [NUM_LANES-1:0]        rec_valid;
  logic [NUM_LANES-1:0][355:0] rec_setup;
  logic [NUM_LANES-1:0]        lane_busy;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    tsu_setup_lane u_lane (
      .clk         (clk),
      .core_rst    (core_rst),
      .test_en     (scan_en),
      .in_valid    (lane_valid[lane]),
      .lane_vtx    (lane_vtx),
      .lane_cfg    (lane_cfg),
      .lane_last   (lane_last),
      .lane_marker (lane_marker),
      .fifo_stall  (fifo_stall),
      .admit_stall (admit_stall),
      .dec_valid   (dec_valid[lane]),
      .dec_survive (dec_survive[lane]),
      .dec_close   (dec_close[lane]),
      .dec_marker  (dec_marker[lane]),
      .dec_box     (dec_box[lane]),
      .dec_pairs   (dec_pairs[lane]),
      .rec_valid   (rec_valid[lane]),
      .rec_setup   (rec_setup[lane]),
      .busy        (lane_busy[lane])
    );
  end

  // merge and record fifo
  logic         ctrl_dec_valid;
  logic         ctrl_dec_survive;
  logic         ctrl_dec_close;
  logic         ctrl_dec_marker;
  logic [15:0]  ctrl_dec_box;
  logic [27:0]  ctrl_dec_pairs;
  logic         num_valid;
  logic [7:0]   num_prim;
  logic         num_start;
  logic         wr_valid;
  logic [511:0] wr_data;
  logic         merge_busy;
  logic         fifo_busy;

  // the side buffers are sized by the lane's front and back depths
  tsu_merge #(
    .NUM_LANES   (NUM_LANES),
    .FRONT_DEPTH (5),
    .BACK_DEPTH  (16)
  ) u_merge (
    .clk              (clk),
    .core_rst         (core_rst),
    .test_en          (scan_en),
    .fifo_stall       (fifo_stall),
    .tag_valid        (tag_valid),
    .tag_data         (tag_data),
    .dec_valid        (dec_valid),
    .dec_survive      (dec_survive),
    .dec_close        (dec_close),
    .dec_marker       (dec_marker),
    .dec_box          (dec_box),
    .dec_pairs        (dec_pairs),
    .rec_valid        (rec_valid),
    .rec_setup        (rec_setup),
    .ctrl_dec_valid   (ctrl_dec_valid),
    .ctrl_dec_survive (ctrl_dec_survive),
    .ctrl_dec_close   (ctrl_dec_close),
    .ctrl_dec_marker  (ctrl_dec_marker),
    .ctrl_dec_box     (ctrl_dec_box),
    .ctrl_dec_pairs   (ctrl_dec_pairs),
    .num_valid        (num_valid),
    .num_prim         (num_prim),
    .num_start        (num_start),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .busy             (merge_busy)
  );

  tsu_rec_fifo u_rec_fifo (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .fifo_stall   (fifo_stall),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .busy         (fifo_busy)
  );

  // batch controller, binning banks and read-out
  logic         cnt_valid;
  logic         cnt_parity;
  logic [15:0]  cnt_box;
  logic         scan_start;
  logic         scan_turn;
  logic [7:0]   count_held;
  logic [3:0]   replay_take;
  logic [3:0]   replay_parity;
  logic [31:0]  replay_word0;
  logic [31:0]  replay_word1;
  logic [6:0]   replay_index0;
  logic [6:0]   replay_index1;
  logic [19:0]  queue_free;
  logic [3:0]   queue_short;
  logic [7:0]   cnt_number;
  logic         cnt_close;
  logic [1:0]   batch_ready;
  logic [7:0]   copy_fetched;
  logic [3:0]   bank_busy;
  logic         ctrl_busy;

  logic [3:0]   look_valid;
  logic [5:0]   look_index;
  logic [43:0]  look_length;
  logic [255:0] next_used;
  logic [3:0]   rot_full;
  logic         rot_release;
  logic         mem_release;
  logic [3:0]   window_pop;
  logic [767:0] window;
  logic [3:0]   window_push;
  logic         out_busy;

  tsu_bin_ctrl #(
    .BOX_COPIES (BOX_COPIES)
  ) u_bin_ctrl (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_en         (scan_en),
    .dec_valid       (ctrl_dec_valid),
    .dec_survive     (ctrl_dec_survive),
    .dec_close       (ctrl_dec_close),
    .dec_marker      (ctrl_dec_marker),
    .dec_box         (ctrl_dec_box),
    .dec_pairs       (ctrl_dec_pairs),
    .num_valid       (num_valid),
    .num_prim        (num_prim),
    .num_start       (num_start),
    .admit_stall     (admit_stall),
    .count_survivors (count_survivors),
    .count_batches   (count_batches),
    .busy            (ctrl_busy),
    .cnt_valid       (cnt_valid),
    .cnt_parity      (cnt_parity),
    .cnt_box         (cnt_box),
    .cnt_number      (cnt_number),
    .cnt_close       (cnt_close),
    .batch_ready     (batch_ready),
    .copy_fetched    (copy_fetched),
    .scan_start      (scan_start),
    .scan_turn       (scan_turn),
    .count_held      (count_held),
    .replay_take     (replay_take),
    .replay_parity   (replay_parity),
    .replay_word0    (replay_word0),
    .replay_word1    (replay_word1),
    .replay_index0   (replay_index0),
    .replay_index1   (replay_index1),
    .queue_free      (queue_free),
    .queue_short     (queue_short),
    .bank_busy       (bank_busy),
    .out_busy        (out_busy)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tsu_bin_bank #(
      .BANK       (bank),
      .BOX_COPIES (BOX_COPIES)
    ) u_bank (
      .clk           (clk),
      .core_rst      (core_rst),
      .test_en       (scan_en),
      .cnt_valid     (cnt_valid),
      .cnt_parity    (cnt_parity),
      .cnt_box       (cnt_box),
      .cnt_number    (cnt_number),
      .cnt_close     (cnt_close),
      .batch_ready   (batch_ready),
      .copy_fetched  (copy_fetched[2 * bank +: 2]),
      .scan_start    (scan_start),
      .scan_turn     (scan_turn),
      .count_held    (count_held[2 * bank +: 2]),
      .replay_take   (replay_take[bank]),
      .replay_parity (replay_parity[bank]),
      .replay_word0  (replay_word0),
      .replay_word1  (replay_word1),
      .replay_index0 (replay_index0),
      .replay_index1 (replay_index1),
      .queue_free    (queue_free[5 * bank +: 5]),
      .queue_short   (queue_short[bank]),
      .look_valid    (look_valid[bank]),
      .look_index    (look_index),
      .look_length   (look_length[11 * bank +: 11]),
      .next_used     (next_used[64 * bank +: 64]),
      .rot_full      (rot_full[bank]),
      .rot_release   (rot_release),
      .mem_release   (mem_release),
      .window_pop    (window_pop[bank]),
      .window        (window[192 * bank +: 192]),
      .window_push   (window_push[bank]),
      .busy          (bank_busy[bank])
    );
  end

  tsu_bin_out u_bin_out (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_en      (scan_en),
    .rot_full     (rot_full),
    .next_used    (next_used),
    .look_valid   (look_valid),
    .look_index   (look_index),
    .look_length  (look_length),
    .rot_release  (rot_release),
    .mem_release  (mem_release),
    .window       (window),
    .window_push  (window_push),
    .window_pop   (window_pop),
    .m_bin_tdata  (m_bin_tdata),
    .m_bin_tkeep  (m_bin_tkeep),
    .m_bin_tuser  (m_bin_tuser),
    .m_bin_tlast  (m_bin_tlast),
    .m_bin_tvalid (m_bin_tvalid),
    .m_bin_tready (m_bin_tready),
    .busy         (out_busy)
  );

  assign core_busy = vtx_busy | (lane_busy != '0) | merge_busy | fifo_busy | ctrl_busy | (bank_busy != '0) | out_busy;

endmodule
