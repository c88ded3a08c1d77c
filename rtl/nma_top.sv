// Top level: the four tiles around the spine. The spine holds the reset
// pipelines, the rank ports in the south strip, the crossbar, a station next
// to each tile, the pending bits with irq, and the ring master at the north
// end. The ring runs from ring_in through the master, NW, SW, SE and NE back
// to the master and ring_out.
module nma_top
  import nma_pkg::TILE_SCAN_CHAINS;
  import nma_pkg::TOP_SCAN_CHAINS;
(
  // rank 0
  output logic                       rk0_req_valid,
  input  logic                       rk0_req_ready,
  output logic                       rk0_req_write,
  output logic [31:0]                rk0_req_addr,
  output logic [8:0]                 rk0_req_tag,
  output logic [127:0]               rk0_req_wdata,
  output logic [15:0]                rk0_req_wmask,
  input  logic                       rk0_rsp_valid,
  output logic                       rk0_rsp_ready,
  input  logic [8:0]                 rk0_rsp_tag,
  input  logic [255:0]               rk0_rsp_data,
  input  logic                       rk0_wack_valid,
  input  logic [8:0]                 rk0_wack_tag,

  // rank 1
  output logic                       rk1_req_valid,
  input  logic                       rk1_req_ready,
  output logic                       rk1_req_write,
  output logic [31:0]                rk1_req_addr,
  output logic [8:0]                 rk1_req_tag,
  output logic [127:0]               rk1_req_wdata,
  output logic [15:0]                rk1_req_wmask,
  input  logic                       rk1_rsp_valid,
  output logic                       rk1_rsp_ready,
  input  logic [8:0]                 rk1_rsp_tag,
  input  logic [255:0]               rk1_rsp_data,
  input  logic                       rk1_wack_valid,
  input  logic [8:0]                 rk1_wack_tag,

  // rank 2
  output logic                       rk2_req_valid,
  input  logic                       rk2_req_ready,
  output logic                       rk2_req_write,
  output logic [31:0]                rk2_req_addr,
  output logic [8:0]                 rk2_req_tag,
  output logic [127:0]               rk2_req_wdata,
  output logic [15:0]                rk2_req_wmask,
  input  logic                       rk2_rsp_valid,
  output logic                       rk2_rsp_ready,
  input  logic [8:0]                 rk2_rsp_tag,
  input  logic [255:0]               rk2_rsp_data,
  input  logic                       rk2_wack_valid,
  input  logic [8:0]                 rk2_wack_tag,

  // rank 3
  output logic                       rk3_req_valid,
  input  logic                       rk3_req_ready,
  output logic                       rk3_req_write,
  output logic [31:0]                rk3_req_addr,
  output logic [8:0]                 rk3_req_tag,
  output logic [127:0]               rk3_req_wdata,
  output logic [15:0]                rk3_req_wmask,
  input  logic                       rk3_rsp_valid,
  output logic                       rk3_rsp_ready,
  input  logic [8:0]                 rk3_rsp_tag,
  input  logic [255:0]               rk3_rsp_data,
  input  logic                       rk3_wack_valid,
  input  logic [8:0]                 rk3_wack_tag,

  // clocks, resets and interrupt
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  output logic                       irq,

  // ring
  input  logic                       ring_in_valid,
  output logic                       ring_in_ready,
  input  logic                       ring_in_first,
  input  logic [15:0]                ring_in_data,
  output logic                       ring_out_valid,
  input  logic                       ring_out_ready,
  output logic                       ring_out_first,
  output logic [15:0]                ring_out_data,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  // the spine's own chains have no load before stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int SPINE = 4;

  // resets, one branch per tile and one for the spine
  logic       core_enable;
  logic       ring_enable;
  logic [4:0] core_rst_n_branch;
  logic [4:0] ring_rst_n_branch;

  // tile ports, indexed by tile_id
  logic [3:0]        tile_rd_req_valid;
  logic [3:0][1:0]   tile_rd_req_rank;
  logic [3:0][31:0]  tile_rd_req_addr;
  logic [3:0][6:0]   tile_rd_req_slot;
  logic [3:0]        tile_wr_req_valid;
  logic [3:0][1:0]   tile_wr_req_rank;
  logic [3:0][31:0]  tile_wr_req_addr;
  logic [3:0][127:0] tile_wr_req_data;
  logic [3:0][15:0]  tile_wr_req_mask;
  logic [3:0]        tile_job_done;
  logic [3:0]        tile_rd_credit;
  logic [3:0]        tile_wr_credit;
  logic [3:0]        tile_rsp_valid;
  logic [3:0][6:0]   tile_rsp_slot;
  logic [3:0][255:0] tile_rsp_data;
  logic [3:0][2:0]   tile_wack_count;

  // crossbar side of the stations
  logic [3:0]        spine_rd_req_valid;
  logic [3:0][1:0]   spine_rd_req_rank;
  logic [3:0][31:0]  spine_rd_req_addr;
  logic [3:0][6:0]   spine_rd_req_slot;
  logic [3:0]        spine_wr_req_valid;
  logic [3:0][1:0]   spine_wr_req_rank;
  logic [3:0][31:0]  spine_wr_req_addr;
  logic [3:0][127:0] spine_wr_req_data;
  logic [3:0][15:0]  spine_wr_req_mask;
  logic [3:0]        spine_job_done;
  logic [3:0]        spine_rd_credit;
  logic [3:0]        spine_wr_credit;
  logic [3:0]        spine_rsp_valid;
  logic [3:0][6:0]   spine_rsp_slot;
  logic [3:0][255:0] spine_rsp_data;
  logic [3:0][2:0]   spine_wack_count;

  // crossbar side of the rank ports
  logic [3:0]        rank_req_valid;
  logic [3:0]        rank_req_ready;
  logic [3:0]        rank_req_write;
  logic [3:0][31:0]  rank_req_addr;
  logic [3:0][8:0]   rank_req_tag;
  logic [3:0][127:0] rank_req_wdata;
  logic [3:0][15:0]  rank_req_wmask;
  logic [3:0]        rank_rsp_valid;
  logic [3:0]        rank_rsp_ready;
  logic [3:0][8:0]   rank_rsp_tag;
  logic [3:0][255:0] rank_rsp_data;
  logic [3:0]        rank_wack_valid;
  logic [3:0][1:0]   rank_wack_tile;

  // ring, link t enters the tile with tile_id t
  logic [3:0]        link_valid;
  logic [3:0]        link_ready;
  logic [3:0]        link_first;
  logic [3:0][15:0]  link_data;
  logic              return_valid;
  logic              return_ready;
  logic              return_first;
  logic [15:0]       return_data;

  // pending bits
  logic [3:0]        pending;
  logic [3:0]        clear_req;
  logic [3:0]        clear_ack;

  // The spine's chains are stitched after synthesis.
  assign scan_out[TOP_SCAN_CHAINS-1:4*TILE_SCAN_CHAINS] = '0;

  // resets
  nma_reset_pipe #(
    .BRANCHES(5)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .port_enable(core_enable),
    .rst_n      (core_rst_n_branch)
  );

  nma_reset_pipe #(
    .BRANCHES(5)
  ) u_ring_reset (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .test_mode  (test_mode),
    .port_enable(ring_enable),
    .rst_n      (ring_rst_n_branch)
  );

  // rank ports
  nma_rank_port u_rank0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_branch[SPINE]),
    .scan_en      (scan_en),
    .port_enable  (core_enable),
    .req_valid    (rank_req_valid[0]),
    .req_ready    (rank_req_ready[0]),
    .req_write    (rank_req_write[0]),
    .req_addr     (rank_req_addr[0]),
    .req_tag      (rank_req_tag[0]),
    .req_wdata    (rank_req_wdata[0]),
    .req_wmask    (rank_req_wmask[0]),
    .rsp_valid    (rank_rsp_valid[0]),
    .rsp_ready    (rank_rsp_ready[0]),
    .rsp_tag      (rank_rsp_tag[0]),
    .rsp_data     (rank_rsp_data[0]),
    .wack_valid   (rank_wack_valid[0]),
    .wack_tile    (rank_wack_tile[0]),
    .rk_req_valid (rk0_req_valid),
    .rk_req_ready (rk0_req_ready),
    .rk_req_write (rk0_req_write),
    .rk_req_addr  (rk0_req_addr),
    .rk_req_tag   (rk0_req_tag),
    .rk_req_wdata (rk0_req_wdata),
    .rk_req_wmask (rk0_req_wmask),
    .rk_rsp_valid (rk0_rsp_valid),
    .rk_rsp_ready (rk0_rsp_ready),
    .rk_rsp_tag   (rk0_rsp_tag),
    .rk_rsp_data  (rk0_rsp_data),
    .rk_wack_valid(rk0_wack_valid),
    .rk_wack_tag  (rk0_wack_tag)
  );

  nma_rank_port u_rank1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_branch[SPINE]),
    .scan_en      (scan_en),
    .port_enable  (core_enable),
    .req_valid    (rank_req_valid[1]),
    .req_ready    (rank_req_ready[1]),
    .req_write    (rank_req_write[1]),
    .req_addr     (rank_req_addr[1]),
    .req_tag      (rank_req_tag[1]),
    .req_wdata    (rank_req_wdata[1]),
    .req_wmask    (rank_req_wmask[1]),
    .rsp_valid    (rank_rsp_valid[1]),
    .rsp_ready    (rank_rsp_ready[1]),
    .rsp_tag      (rank_rsp_tag[1]),
    .rsp_data     (rank_rsp_data[1]),
    .wack_valid   (rank_wack_valid[1]),
    .wack_tile    (rank_wack_tile[1]),
    .rk_req_valid (rk1_req_valid),
    .rk_req_ready (rk1_req_ready),
    .rk_req_write (rk1_req_write),
    .rk_req_addr  (rk1_req_addr),
    .rk_req_tag   (rk1_req_tag),
    .rk_req_wdata (rk1_req_wdata),
    .rk_req_wmask (rk1_req_wmask),
    .rk_rsp_valid (rk1_rsp_valid),
    .rk_rsp_ready (rk1_rsp_ready),
    .rk_rsp_tag   (rk1_rsp_tag),
    .rk_rsp_data  (rk1_rsp_data),
    .rk_wack_valid(rk1_wack_valid),
    .rk_wack_tag  (rk1_wack_tag)
  );

  nma_rank_port u_rank2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_branch[SPINE]),
    .scan_en      (scan_en),
    .port_enable  (core_enable),
    .req_valid    (rank_req_valid[2]),
    .req_ready    (rank_req_ready[2]),
    .req_write    (rank_req_write[2]),
    .req_addr     (rank_req_addr[2]),
    .req_tag      (rank_req_tag[2]),
    .req_wdata    (rank_req_wdata[2]),
    .req_wmask    (rank_req_wmask[2]),
    .rsp_valid    (rank_rsp_valid[2]),
    .rsp_ready    (rank_rsp_ready[2]),
    .rsp_tag      (rank_rsp_tag[2]),
    .rsp_data     (rank_rsp_data[2]),
    .wack_valid   (rank_wack_valid[2]),
    .wack_tile    (rank_wack_tile[2]),
    .rk_req_valid (rk2_req_valid),
    .rk_req_ready (rk2_req_ready),
    .rk_req_write (rk2_req_write),
    .rk_req_addr  (rk2_req_addr),
    .rk_req_tag   (rk2_req_tag),
    .rk_req_wdata (rk2_req_wdata),
    .rk_req_wmask (rk2_req_wmask),
    .rk_rsp_valid (rk2_rsp_valid),
    .rk_rsp_ready (rk2_rsp_ready),
    .rk_rsp_tag   (rk2_rsp_tag),
    .rk_rsp_data  (rk2_rsp_data),
    .rk_wack_valid(rk2_wack_valid),
    .rk_wack_tag  (rk2_wack_tag)
  );

  nma_rank_port u_rank3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_branch[SPINE]),
    .scan_en      (scan_en),
    .port_enable  (core_enable),
    .req_valid    (rank_req_valid[3]),
    .req_ready    (rank_req_ready[3]),
    .req_write    (rank_req_write[3]),
    .req_addr     (rank_req_addr[3]),
    .req_tag      (rank_req_tag[3]),
    .req_wdata    (rank_req_wdata[3]),
    .req_wmask    (rank_req_wmask[3]),
    .rsp_valid    (rank_rsp_valid[3]),
    .rsp_ready    (rank_rsp_ready[3]),
    .rsp_tag      (rank_rsp_tag[3]),
    .rsp_data     (rank_rsp_data[3]),
    .wack_valid   (rank_wack_valid[3]),
    .wack_tile    (rank_wack_tile[3]),
    .rk_req_valid (rk3_req_valid),
    .rk_req_ready (rk3_req_ready),
    .rk_req_write (rk3_req_write),
    .rk_req_addr  (rk3_req_addr),
    .rk_req_tag   (rk3_req_tag),
    .rk_req_wdata (rk3_req_wdata),
    .rk_req_wmask (rk3_req_wmask),
    .rk_rsp_valid (rk3_rsp_valid),
    .rk_rsp_ready (rk3_rsp_ready),
    .rk_rsp_tag   (rk3_rsp_tag),
    .rk_rsp_data  (rk3_rsp_data),
    .rk_wack_valid(rk3_wack_valid),
    .rk_wack_tag  (rk3_wack_tag)
  );

  // crossbar
  nma_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_rst_n_branch[SPINE]),
    .scan_en        (scan_en),
    .rd_req_valid   (spine_rd_req_valid),
    .rd_req_rank    (spine_rd_req_rank),
    .rd_req_addr    (spine_rd_req_addr),
    .rd_req_slot    (spine_rd_req_slot),
    .wr_req_valid   (spine_wr_req_valid),
    .wr_req_rank    (spine_wr_req_rank),
    .wr_req_addr    (spine_wr_req_addr),
    .wr_req_data    (spine_wr_req_data),
    .wr_req_mask    (spine_wr_req_mask),
    .rd_credit      (spine_rd_credit),
    .wr_credit      (spine_wr_credit),
    .rsp_valid      (spine_rsp_valid),
    .rsp_slot       (spine_rsp_slot),
    .rsp_data       (spine_rsp_data),
    .wack_count     (spine_wack_count),
    .rank_req_valid (rank_req_valid),
    .rank_req_ready (rank_req_ready),
    .rank_req_write (rank_req_write),
    .rank_req_addr  (rank_req_addr),
    .rank_req_tag   (rank_req_tag),
    .rank_req_wdata (rank_req_wdata),
    .rank_req_wmask (rank_req_wmask),
    .rank_rsp_valid (rank_rsp_valid),
    .rank_rsp_ready (rank_rsp_ready),
    .rank_rsp_tag   (rank_rsp_tag),
    .rank_rsp_data  (rank_rsp_data),
    .rank_wack_valid(rank_wack_valid),
    .rank_wack_tile (rank_wack_tile)
  );

  // pending bits and irq
  nma_irq u_irq (
    .clk        (core_clk),
    .rst_n      (core_rst_n_branch[SPINE]),
    .port_enable(core_enable),
    .job_done   (spine_job_done),
    .clear_req  (clear_req),
    .clear_ack  (clear_ack),
    .pending    (pending),
    .irq        (irq)
  );

  // ring master
  nma_ring_master u_ring_master (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n_branch[SPINE]),
    .port_enable   (ring_enable),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .send_valid    (link_valid[2]),
    .send_ready    (link_ready[2]),
    .send_first    (link_first[2]),
    .send_data     (link_data[2]),
    .return_valid  (return_valid),
    .return_ready  (return_ready),
    .return_first  (return_first),
    .return_data   (return_data),
    .pending       (pending),
    .clear_req     (clear_req),
    .clear_ack     (clear_ack)
  );

  // stations
  nma_station u_station_sw (
    .clk               (core_clk),
    .rst_n             (core_rst_n_branch[0]),
    .scan_en           (scan_en),
    .tile_rd_req_valid (tile_rd_req_valid[0]),
    .tile_rd_req_rank  (tile_rd_req_rank[0]),
    .tile_rd_req_addr  (tile_rd_req_addr[0]),
    .tile_rd_req_slot  (tile_rd_req_slot[0]),
    .tile_wr_req_valid (tile_wr_req_valid[0]),
    .tile_wr_req_rank  (tile_wr_req_rank[0]),
    .tile_wr_req_addr  (tile_wr_req_addr[0]),
    .tile_wr_req_data  (tile_wr_req_data[0]),
    .tile_wr_req_mask  (tile_wr_req_mask[0]),
    .tile_job_done     (tile_job_done[0]),
    .spine_rd_req_valid(spine_rd_req_valid[0]),
    .spine_rd_req_rank (spine_rd_req_rank[0]),
    .spine_rd_req_addr (spine_rd_req_addr[0]),
    .spine_rd_req_slot (spine_rd_req_slot[0]),
    .spine_wr_req_valid(spine_wr_req_valid[0]),
    .spine_wr_req_rank (spine_wr_req_rank[0]),
    .spine_wr_req_addr (spine_wr_req_addr[0]),
    .spine_wr_req_data (spine_wr_req_data[0]),
    .spine_wr_req_mask (spine_wr_req_mask[0]),
    .spine_job_done    (spine_job_done[0]),
    .spine_rd_credit   (spine_rd_credit[0]),
    .spine_wr_credit   (spine_wr_credit[0]),
    .spine_rsp_valid   (spine_rsp_valid[0]),
    .spine_rsp_slot    (spine_rsp_slot[0]),
    .spine_rsp_data    (spine_rsp_data[0]),
    .spine_wack_count  (spine_wack_count[0]),
    .tile_rd_credit    (tile_rd_credit[0]),
    .tile_wr_credit    (tile_wr_credit[0]),
    .tile_rsp_valid    (tile_rsp_valid[0]),
    .tile_rsp_slot     (tile_rsp_slot[0]),
    .tile_rsp_data     (tile_rsp_data[0]),
    .tile_wack_count   (tile_wack_count[0])
  );

  nma_station u_station_se (
    .clk               (core_clk),
    .rst_n             (core_rst_n_branch[1]),
    .scan_en           (scan_en),
    .tile_rd_req_valid (tile_rd_req_valid[1]),
    .tile_rd_req_rank  (tile_rd_req_rank[1]),
    .tile_rd_req_addr  (tile_rd_req_addr[1]),
    .tile_rd_req_slot  (tile_rd_req_slot[1]),
    .tile_wr_req_valid (tile_wr_req_valid[1]),
    .tile_wr_req_rank  (tile_wr_req_rank[1]),
    .tile_wr_req_addr  (tile_wr_req_addr[1]),
    .tile_wr_req_data  (tile_wr_req_data[1]),
    .tile_wr_req_mask  (tile_wr_req_mask[1]),
    .tile_job_done     (tile_job_done[1]),
    .spine_rd_req_valid(spine_rd_req_valid[1]),
    .spine_rd_req_rank (spine_rd_req_rank[1]),
    .spine_rd_req_addr (spine_rd_req_addr[1]),
    .spine_rd_req_slot (spine_rd_req_slot[1]),
    .spine_wr_req_valid(spine_wr_req_valid[1]),
    .spine_wr_req_rank (spine_wr_req_rank[1]),
    .spine_wr_req_addr (spine_wr_req_addr[1]),
    .spine_wr_req_data (spine_wr_req_data[1]),
    .spine_wr_req_mask (spine_wr_req_mask[1]),
    .spine_job_done    (spine_job_done[1]),
    .spine_rd_credit   (spine_rd_credit[1]),
    .spine_wr_credit   (spine_wr_credit[1]),
    .spine_rsp_valid   (spine_rsp_valid[1]),
    .spine_rsp_slot    (spine_rsp_slot[1]),
    .spine_rsp_data    (spine_rsp_data[1]),
    .spine_wack_count  (spine_wack_count[1]),
    .tile_rd_credit    (tile_rd_credit[1]),
    .tile_wr_credit    (tile_wr_credit[1]),
    .tile_rsp_valid    (tile_rsp_valid[1]),
    .tile_rsp_slot     (tile_rsp_slot[1]),
    .tile_rsp_data     (tile_rsp_data[1]),
    .tile_wack_count   (tile_wack_count[1])
  );

  nma_station u_station_nw (
    .clk               (core_clk),
    .rst_n             (core_rst_n_branch[2]),
    .scan_en           (scan_en),
    .tile_rd_req_valid (tile_rd_req_valid[2]),
    .tile_rd_req_rank  (tile_rd_req_rank[2]),
    .tile_rd_req_addr  (tile_rd_req_addr[2]),
    .tile_rd_req_slot  (tile_rd_req_slot[2]),
    .tile_wr_req_valid (tile_wr_req_valid[2]),
    .tile_wr_req_rank  (tile_wr_req_rank[2]),
    .tile_wr_req_addr  (tile_wr_req_addr[2]),
    .tile_wr_req_data  (tile_wr_req_data[2]),
    .tile_wr_req_mask  (tile_wr_req_mask[2]),
    .tile_job_done     (tile_job_done[2]),
    .spine_rd_req_valid(spine_rd_req_valid[2]),
    .spine_rd_req_rank (spine_rd_req_rank[2]),
    .spine_rd_req_addr (spine_rd_req_addr[2]),
    .spine_rd_req_slot (spine_rd_req_slot[2]),
    .spine_wr_req_valid(spine_wr_req_valid[2]),
    .spine_wr_req_rank (spine_wr_req_rank[2]),
    .spine_wr_req_addr (spine_wr_req_addr[2]),
    .spine_wr_req_data (spine_wr_req_data[2]),
    .spine_wr_req_mask (spine_wr_req_mask[2]),
    .spine_job_done    (spine_job_done[2]),
    .spine_rd_credit   (spine_rd_credit[2]),
    .spine_wr_credit   (spine_wr_credit[2]),
    .spine_rsp_valid   (spine_rsp_valid[2]),
    .spine_rsp_slot    (spine_rsp_slot[2]),
    .spine_rsp_data    (spine_rsp_data[2]),
    .spine_wack_count  (spine_wack_count[2]),
    .tile_rd_credit    (tile_rd_credit[2]),
    .tile_wr_credit    (tile_wr_credit[2]),
    .tile_rsp_valid    (tile_rsp_valid[2]),
    .tile_rsp_slot     (tile_rsp_slot[2]),
    .tile_rsp_data     (tile_rsp_data[2]),
    .tile_wack_count   (tile_wack_count[2])
  );

  nma_station u_station_ne (
    .clk               (core_clk),
    .rst_n             (core_rst_n_branch[3]),
    .scan_en           (scan_en),
    .tile_rd_req_valid (tile_rd_req_valid[3]),
    .tile_rd_req_rank  (tile_rd_req_rank[3]),
    .tile_rd_req_addr  (tile_rd_req_addr[3]),
    .tile_rd_req_slot  (tile_rd_req_slot[3]),
    .tile_wr_req_valid (tile_wr_req_valid[3]),
    .tile_wr_req_rank  (tile_wr_req_rank[3]),
    .tile_wr_req_addr  (tile_wr_req_addr[3]),
    .tile_wr_req_data  (tile_wr_req_data[3]),
    .tile_wr_req_mask  (tile_wr_req_mask[3]),
    .tile_job_done     (tile_job_done[3]),
    .spine_rd_req_valid(spine_rd_req_valid[3]),
    .spine_rd_req_rank (spine_rd_req_rank[3]),
    .spine_rd_req_addr (spine_rd_req_addr[3]),
    .spine_rd_req_slot (spine_rd_req_slot[3]),
    .spine_wr_req_valid(spine_wr_req_valid[3]),
    .spine_wr_req_rank (spine_wr_req_rank[3]),
    .spine_wr_req_addr (spine_wr_req_addr[3]),
    .spine_wr_req_data (spine_wr_req_data[3]),
    .spine_wr_req_mask (spine_wr_req_mask[3]),
    .spine_job_done    (spine_job_done[3]),
    .spine_rd_credit   (spine_rd_credit[3]),
    .spine_wr_credit   (spine_wr_credit[3]),
    .spine_rsp_valid   (spine_rsp_valid[3]),
    .spine_rsp_slot    (spine_rsp_slot[3]),
    .spine_rsp_data    (spine_rsp_data[3]),
    .spine_wack_count  (spine_wack_count[3]),
    .tile_rd_credit    (tile_rd_credit[3]),
    .tile_wr_credit    (tile_wr_credit[3]),
    .tile_rsp_valid    (tile_rsp_valid[3]),
    .tile_rsp_slot     (tile_rsp_slot[3]),
    .tile_rsp_data     (tile_rsp_data[3]),
    .tile_wack_count   (tile_wack_count[3])
  );

  // tiles
  nma_tile u_tile_sw (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n_branch[0]),
    .ring_rst_n    (ring_rst_n_branch[0]),
    .tile_id       (2'd0),
    .rd_req_valid  (tile_rd_req_valid[0]),
    .rd_req_rank   (tile_rd_req_rank[0]),
    .rd_req_addr   (tile_rd_req_addr[0]),
    .rd_req_slot   (tile_rd_req_slot[0]),
    .rd_credit     (tile_rd_credit[0]),
    .wr_req_valid  (tile_wr_req_valid[0]),
    .wr_req_rank   (tile_wr_req_rank[0]),
    .wr_req_addr   (tile_wr_req_addr[0]),
    .wr_req_data   (tile_wr_req_data[0]),
    .wr_req_mask   (tile_wr_req_mask[0]),
    .wr_credit     (tile_wr_credit[0]),
    .rsp_valid     (tile_rsp_valid[0]),
    .rsp_slot      (tile_rsp_slot[0]),
    .rsp_data      (tile_rsp_data[0]),
    .wack_count    (tile_wack_count[0]),
    .job_done      (tile_job_done[0]),
    .ring_in_valid (link_valid[0]),
    .ring_in_ready (link_ready[0]),
    .ring_in_first (link_first[0]),
    .ring_in_data  (link_data[0]),
    .ring_out_valid(link_valid[1]),
    .ring_out_ready(link_ready[1]),
    .ring_out_first(link_first[1]),
    .ring_out_data (link_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: TILE_SCAN_CHAINS])
  );

  nma_tile u_tile_se (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n_branch[1]),
    .ring_rst_n    (ring_rst_n_branch[1]),
    .tile_id       (2'd1),
    .rd_req_valid  (tile_rd_req_valid[1]),
    .rd_req_rank   (tile_rd_req_rank[1]),
    .rd_req_addr   (tile_rd_req_addr[1]),
    .rd_req_slot   (tile_rd_req_slot[1]),
    .rd_credit     (tile_rd_credit[1]),
    .wr_req_valid  (tile_wr_req_valid[1]),
    .wr_req_rank   (tile_wr_req_rank[1]),
    .wr_req_addr   (tile_wr_req_addr[1]),
    .wr_req_data   (tile_wr_req_data[1]),
    .wr_req_mask   (tile_wr_req_mask[1]),
    .wr_credit     (tile_wr_credit[1]),
    .rsp_valid     (tile_rsp_valid[1]),
    .rsp_slot      (tile_rsp_slot[1]),
    .rsp_data      (tile_rsp_data[1]),
    .wack_count    (tile_wack_count[1]),
    .job_done      (tile_job_done[1]),
    .ring_in_valid (link_valid[1]),
    .ring_in_ready (link_ready[1]),
    .ring_in_first (link_first[1]),
    .ring_in_data  (link_data[1]),
    .ring_out_valid(link_valid[3]),
    .ring_out_ready(link_ready[3]),
    .ring_out_first(link_first[3]),
    .ring_out_data (link_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  nma_tile u_tile_nw (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n_branch[2]),
    .ring_rst_n    (ring_rst_n_branch[2]),
    .tile_id       (2'd2),
    .rd_req_valid  (tile_rd_req_valid[2]),
    .rd_req_rank   (tile_rd_req_rank[2]),
    .rd_req_addr   (tile_rd_req_addr[2]),
    .rd_req_slot   (tile_rd_req_slot[2]),
    .rd_credit     (tile_rd_credit[2]),
    .wr_req_valid  (tile_wr_req_valid[2]),
    .wr_req_rank   (tile_wr_req_rank[2]),
    .wr_req_addr   (tile_wr_req_addr[2]),
    .wr_req_data   (tile_wr_req_data[2]),
    .wr_req_mask   (tile_wr_req_mask[2]),
    .wr_credit     (tile_wr_credit[2]),
    .rsp_valid     (tile_rsp_valid[2]),
    .rsp_slot      (tile_rsp_slot[2]),
    .rsp_data      (tile_rsp_data[2]),
    .wack_count    (tile_wack_count[2]),
    .job_done      (tile_job_done[2]),
    .ring_in_valid (link_valid[2]),
    .ring_in_ready (link_ready[2]),
    .ring_in_first (link_first[2]),
    .ring_in_data  (link_data[2]),
    .ring_out_valid(link_valid[0]),
    .ring_out_ready(link_ready[0]),
    .ring_out_first(link_first[0]),
    .ring_out_data (link_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  nma_tile u_tile_ne (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n_branch[3]),
    .ring_rst_n    (ring_rst_n_branch[3]),
    .tile_id       (2'd3),
    .rd_req_valid  (tile_rd_req_valid[3]),
    .rd_req_rank   (tile_rd_req_rank[3]),
    .rd_req_addr   (tile_rd_req_addr[3]),
    .rd_req_slot   (tile_rd_req_slot[3]),
    .rd_credit     (tile_rd_credit[3]),
    .wr_req_valid  (tile_wr_req_valid[3]),
    .wr_req_rank   (tile_wr_req_rank[3]),
    .wr_req_addr   (tile_wr_req_addr[3]),
    .wr_req_data   (tile_wr_req_data[3]),
    .wr_req_mask   (tile_wr_req_mask[3]),
    .wr_credit     (tile_wr_credit[3]),
    .rsp_valid     (tile_rsp_valid[3]),
    .rsp_slot      (tile_rsp_slot[3]),
    .rsp_data      (tile_rsp_data[3]),
    .wack_count    (tile_wack_count[3]),
    .job_done      (tile_job_done[3]),
    .ring_in_valid (link_valid[3]),
    .ring_in_ready (link_ready[3]),
    .ring_in_first (link_first[3]),
    .ring_in_data  (link_data[3]),
    .ring_out_valid(return_valid),
    .ring_out_ready(return_ready),
    .ring_out_first(return_first),
    .ring_out_data (return_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

endmodule
