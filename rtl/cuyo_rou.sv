// Cuyo-ROU top level

module cuyo_rou import rou_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,

  // stamp ingress
  input  logic                 raster_valid,
  output logic                 raster_ready,
  input  logic [11:0]          raster_stamp_x,
  input  logic [11:0]          raster_stamp_y,
  input  logic [3:0]           raster_quad_mask,

  // ticket
  output logic                 ticket_valid,
  output logic [SLOT_BITS-1:0] ticket_slot,
  output logic [3:0]           ticket_ready,

  // retire
  input  logic                 retire_valid,
  input  logic [SLOT_BITS-1:0] retire_slot,
  output logic                 retire_credit,

  // release
  output logic                 release_valid,
  output logic [SLOT_BITS-1:0] release_slot,

  // register bus
  input  logic                 s_axi_aclk,
  input  logic                 s_axi_aresetn,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  // resets
  logic       core_rst_n;
  logic [3:0] bank_rst_n;
  logic       tracker_rst_n;
  logic       bus_rst_n;
  logic       bus_core_rst_n;

  top_reset u_reset (
    .clk            (clk),
    .s_axi_aclk     (s_axi_aclk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .core_rst_n     (core_rst_n),
    .bank_rst_n     (bank_rst_n),
    .tracker_rst_n  (tracker_rst_n),
    .bus_rst_n      (bus_rst_n),
    .bus_core_rst_n (bus_core_rst_n)
  );

  // stamp ingress and dispatch
  logic                  ingress_enable;
  logic                  ingress_open;
  logic                  key_pending;
  logic [INDEX_BITS-1:0] hash_key;
  logic [3:0]            status_ready;
  logic                  tables_ready;
  logic                  alloc_valid;
  logic [SLOT_BITS-1:0]  alloc_slot;
  logic                  alloc_take;
  logic [3:0]            quad_credit;
  logic [7:0]            waiter_free;
  logic                  dispatch_valid;
  logic [INDEX_BITS-1:0] dispatch_index;
  logic [SLOT_BITS-1:0]  dispatch_slot;
  logic [3:0]            dispatch_covered;
  logic                  stamp_present;
  logic                  stall;

  top_hub u_hub (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raster_valid     (raster_valid),
    .raster_ready     (raster_ready),
    .raster_stamp_x   (raster_stamp_x),
    .raster_stamp_y   (raster_stamp_y),
    .raster_quad_mask (raster_quad_mask),
    .ingress_enable   (ingress_enable),
    .ingress_open     (ingress_open),
    .key_pending      (key_pending),
    .hash_key         (hash_key),
    .status_ready     (status_ready),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_take       (alloc_take),
    .quad_credit      (quad_credit),
    .waiter_free      (waiter_free),
    .dispatch_valid   (dispatch_valid),
    .dispatch_index   (dispatch_index),
    .dispatch_slot    (dispatch_slot),
    .dispatch_covered (dispatch_covered),
    .tables_ready     (tables_ready),
    .stamp_present    (stamp_present),
    .stall            (stall)
  );

  // join and ticket
  logic [3:0]               result_valid;
  logic [4*TICKET_BITS-1:0] result_ticket;
  logic [3:0]               result_wait;
  logic [127:0]             record_data;
  logic                     join_empty;
  logic                     hub_empty;

  top_join u_join (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dispatch_valid   (dispatch_valid),
    .dispatch_index   (dispatch_index),
    .dispatch_slot    (dispatch_slot),
    .dispatch_covered (dispatch_covered),
    .result_valid     (result_valid),
    .result_ticket    (result_ticket),
    .result_wait      (result_wait),
    .ticket_valid     (ticket_valid),
    .ticket_slot      (ticket_slot),
    .ticket_ready     (ticket_ready),
    .record_data      (record_data),
    .join_empty       (join_empty)
  );

  // No stamp between the raster input register and the tracker's count: a
  // stamp is in the raster input register, then in the dispatch register,
  // then in the join, and the tracker counts its slot live from the second
  // edge after its transfer, when it reaches the join.
  assign hub_empty = !stamp_present && !dispatch_valid && join_empty;

  // retire input and lookup
  logic                 lookup_valid;
  logic [SLOT_BITS-1:0] lookup_slot;

  top_retire_queue u_retire_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .retire_valid  (retire_valid),
    .retire_slot   (retire_slot),
    .retire_credit (retire_credit),
    .lookup_valid  (lookup_valid),
    .lookup_slot   (lookup_slot),
    .ingress_open  (ingress_open)
  );

  // register file
  logic        request;
  logic [9:0]  access_word;
  logic        access_write;
  logic [10:0] access_data;
  logic [1:0]  access_strobe;
  logic        acknowledge;
  logic [31:0] read_data;

  top_reg_bus u_reg_bus (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .bus_rst_n     (bus_rst_n),
    .core_rst_n    (bus_core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .request       (request),
    .access_word   (access_word),
    .access_write  (access_write),
    .access_data   (access_data),
    .access_strobe (access_strobe),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  logic [3:0]           status_hold;
  logic [31:0]          status_occupancy;
  logic [SLOT_BITS:0]   status_live;
  logic                 status_error;
  logic [1:0]           status_error_kind;
  logic [SLOT_BITS-1:0] status_error_slot;
  logic [7:0]           hold_limit;

  top_reg_core u_reg_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .access_word       (access_word),
    .access_write      (access_write),
    .access_data       (access_data),
    .access_strobe     (access_strobe),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .tables_ready      (tables_ready),
    .hub_empty         (hub_empty),
    .stall             (stall),
    .status_hold       (status_hold),
    .status_occupancy  (status_occupancy),
    .status_live       (status_live),
    .status_error      (status_error),
    .status_error_kind (status_error_kind),
    .status_error_slot (status_error_slot),
    .ingress_enable    (ingress_enable),
    .key_pending       (key_pending),
    .hash_key          (hash_key),
    .hold_limit        (hold_limit)
  );

  // retire fan-out from the tracker record to the banks
  logic                     entry_valid;
  logic [4*INDEX_BITS-1:0]  entry_index;
  logic [4*TICKET_BITS-1:0] entry_ticket;
  logic [3:0]               entry_covered;
  logic [3:0]               bank_retire_valid;
  logic [3:0]               wake_valid;
  logic [4*SLOT_BITS-1:0]   wake_slot;

  assign bank_retire_valid = {4{entry_valid}} & entry_covered;

  // epoch banks
  epoch_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .quad_valid       (dispatch_valid),
    .quad_index       (dispatch_index),
    .quad_slot        (dispatch_slot),
    .quad_covered     (dispatch_covered[0]),
    .quad_credit      (quad_credit[0]),
    .result_valid     (result_valid[0]),
    .result_ticket    (result_ticket[7:0]),
    .result_wait      (result_wait[0]),
    .waiter_free      (waiter_free[1:0]),
    .retire_valid     (bank_retire_valid[0]),
    .retire_index     (entry_index[10:0]),
    .retire_ticket    (entry_ticket[7:0]),
    .wake_valid       (wake_valid[0]),
    .wake_slot        (wake_slot[8:0]),
    .cfg_hold_limit   (hold_limit),
    .status_hold      (status_hold[0]),
    .status_occupancy (status_occupancy[7:0]),
    .status_ready     (status_ready[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  epoch_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .quad_valid       (dispatch_valid),
    .quad_index       (dispatch_index),
    .quad_slot        (dispatch_slot),
    .quad_covered     (dispatch_covered[1]),
    .quad_credit      (quad_credit[1]),
    .result_valid     (result_valid[1]),
    .result_ticket    (result_ticket[15:8]),
    .result_wait      (result_wait[1]),
    .waiter_free      (waiter_free[3:2]),
    .retire_valid     (bank_retire_valid[1]),
    .retire_index     (entry_index[21:11]),
    .retire_ticket    (entry_ticket[15:8]),
    .wake_valid       (wake_valid[1]),
    .wake_slot        (wake_slot[17:9]),
    .cfg_hold_limit   (hold_limit),
    .status_hold      (status_hold[1]),
    .status_occupancy (status_occupancy[15:8]),
    .status_ready     (status_ready[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  epoch_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .quad_valid       (dispatch_valid),
    .quad_index       (dispatch_index),
    .quad_slot        (dispatch_slot),
    .quad_covered     (dispatch_covered[2]),
    .quad_credit      (quad_credit[2]),
    .result_valid     (result_valid[2]),
    .result_ticket    (result_ticket[23:16]),
    .result_wait      (result_wait[2]),
    .waiter_free      (waiter_free[5:4]),
    .retire_valid     (bank_retire_valid[2]),
    .retire_index     (entry_index[32:22]),
    .retire_ticket    (entry_ticket[23:16]),
    .wake_valid       (wake_valid[2]),
    .wake_slot        (wake_slot[26:18]),
    .cfg_hold_limit   (hold_limit),
    .status_hold      (status_hold[2]),
    .status_occupancy (status_occupancy[23:16]),
    .status_ready     (status_ready[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  epoch_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .quad_valid       (dispatch_valid),
    .quad_index       (dispatch_index),
    .quad_slot        (dispatch_slot),
    .quad_covered     (dispatch_covered[3]),
    .quad_credit      (quad_credit[3]),
    .result_valid     (result_valid[3]),
    .result_ticket    (result_ticket[31:24]),
    .result_wait      (result_wait[3]),
    .waiter_free      (waiter_free[7:6]),
    .retire_valid     (bank_retire_valid[3]),
    .retire_index     (entry_index[43:33]),
    .retire_ticket    (entry_ticket[31:24]),
    .wake_valid       (wake_valid[3]),
    .wake_slot        (wake_slot[35:27]),
    .cfg_hold_limit   (hold_limit),
    .status_hold      (status_hold[3]),
    .status_occupancy (status_occupancy[31:24]),
    .status_ready     (status_ready[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // slot tracker
  slot_tracker u_slot_tracker (
    .clk               (clk),
    .rst_n             (tracker_rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_take        (alloc_take),
    .record_valid      (ticket_valid),
    .record_slot       (ticket_slot),
    .record_data       (record_data),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .entry_valid       (entry_valid),
    .entry_index       (entry_index),
    .entry_ticket      (entry_ticket),
    .entry_covered     (entry_covered),
    .wake_valid        (wake_valid),
    .wake_slot         (wake_slot),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .status_live       (status_live),
    .status_error      (status_error),
    .status_error_kind (status_error_kind),
    .status_error_slot (status_error_slot),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[15:12] = 4'd0;

endmodule
