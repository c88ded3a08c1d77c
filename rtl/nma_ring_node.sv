// The tile's ring node holds the job registers and runs the start handshake
// with job control on the ring clock. Messages pass through a ring stage,
// which asks this module for the read value at a header and for the refusal
// of a write at its last word. A start is a level request that we hold until
// the engine reports busy, or drop when the engine goes through a reset.
// ready_ack answers core_ready's low level after a core reset.
module nma_ring_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_id,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [15:0]  in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic [15:0]  out_data,

  output logic         job_kind,
  output logic [24:0]  job_rows,
  output logic [31:0]  job_s0_addr,
  output logic [5:0]   job_s0_width,
  output logic [1:0]   job_s0_rank,
  output logic [31:0]  job_s1_addr,
  output logic [5:0]   job_s1_width,
  output logic [1:0]   job_s1_rank,
  output logic [31:0]  job_res_addr,
  output logic [3:0]   job_res_byte,
  output logic [1:0]   job_res_rank,
  output logic [1:0]   job_pred_mode,
  output logic [31:0]  job_lo,
  output logic [31:0]  job_hi,
  output logic [255:0] job_list,
  output logic         start_req,
  output logic         ready_ack,

  // core_clk domain
  input  logic         core_busy,
  input  logic         core_ready,
  input  logic [24:0]  result_qualified,
  input  logic [9:0]   result_groups,
  input  logic [24:0]  result_unplaced
);

  import nma_pkg::REG_KIND;
  import nma_pkg::REG_ROWS;
  import nma_pkg::REG_S0_ADDR;
  import nma_pkg::REG_S0_FORMAT;
  import nma_pkg::REG_S1_ADDR;
  import nma_pkg::REG_S1_FORMAT;
  import nma_pkg::REG_RES_ADDR;
  import nma_pkg::REG_RES_FORMAT;
  import nma_pkg::REG_PRED;
  import nma_pkg::REG_LO;
  import nma_pkg::REG_HI;
  import nma_pkg::REG_LIST0;
  import nma_pkg::REG_START;
  import nma_pkg::REG_STATUS;
  import nma_pkg::REG_QUALIFIED;
  import nma_pkg::REG_GROUPS;
  import nma_pkg::REG_UNPLACED;

  logic [4:0]  read_index;
  logic [31:0] read_value;
  logic        read_refused;
  logic        write_strobe;
  logic [4:0]  write_index;
  logic [31:0] write_value;
  logic        write_refused;
  logic        write_accepted;

  logic        busy_seen;
  logic        ready_seen;
  logic        busy_before;
  logic        ready_before;
  logic        busy;
  logic        width_bad;
  logic        start_accepted;

  logic [30:0] s0_addr_upper;
  logic [30:0] s1_addr_upper;
  logic [24:0] qualified;
  logic [9:0]  groups;
  logic [24:0] unplaced;

  nma_ring_stage #(
    .ADDRESSABLE(1'b1)
  ) u_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .node_id      ({1'b0, tile_id}),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_first     (in_first),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_first    (out_first),
    .out_data     (out_data),
    .read_index   (read_index),
    .read_value   (read_value),
    .read_refused (read_refused),
    .write_strobe (write_strobe),
    .write_index  (write_index),
    .write_value  (write_value),
    .write_refused(write_refused)
  );

  // engine state crossing
  nma_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(clk),
    .d  ({core_ready, core_busy}),
    .q  ({ready_seen, busy_seen})
  );

  assign busy = start_req || busy_seen;

  // refusal
  assign width_bad = (job_s0_width == '0) || (job_s0_width > 6'd32) || (job_kind && ((job_s1_width == '0) || (job_s1_width > 6'd32)));

  always_comb begin
    if (write_index < 5'(REG_START)) begin
      write_refused = busy || (write_index == 5'(REG_ROWS) && write_value[31:25] != '0);
    end else if (write_index == 5'(REG_START)) begin
      write_refused = busy || !ready_seen || width_bad;
    end else begin
      write_refused = 1'b1;
    end
  end

  assign write_accepted = write_strobe && !write_refused;
  assign start_accepted = write_accepted && write_index == 5'(REG_START);

  // job registers, no reset
  always_ff @(posedge clk) begin
    if (write_accepted) begin
      case (write_index)
        5'(REG_KIND): job_kind <= write_value[0];
        5'(REG_ROWS): job_rows <= write_value[24:0];
        5'(REG_S0_ADDR): s0_addr_upper <= write_value[31:1];
        5'(REG_S0_FORMAT): begin
          job_s0_width <= write_value[5:0];
          job_s0_rank <= write_value[9:8];
        end
        5'(REG_S1_ADDR): s1_addr_upper <= write_value[31:1];
        5'(REG_S1_FORMAT): begin
          job_s1_width <= write_value[5:0];
          job_s1_rank <= write_value[9:8];
        end
        5'(REG_RES_ADDR): job_res_addr <= write_value;
        5'(REG_RES_FORMAT): begin
          job_res_byte <= write_value[3:0];
          job_res_rank <= write_value[9:8];
        end
        5'(REG_PRED): job_pred_mode <= write_value[1:0];
        5'(REG_LO): job_lo <= write_value;
        5'(REG_HI): job_hi <= write_value;
        default: begin
          for (int i = 0; i < 8; i++) begin
            if (write_index == 5'(REG_LIST0 + i)) begin
              job_list[32*i +: 32] <= write_value;
            end
          end
        end
      endcase
    end
  end

  assign job_s0_addr = {s0_addr_upper, 1'b0};
  assign job_s1_addr = {s1_addr_upper, 1'b0};

  // start handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_req <= 1'b0;
    end else if (start_accepted) begin
      start_req <= 1'b1;
    end else if (busy_seen || !ready_seen) begin
      start_req <= 1'b0;
    end
  end

  // The engine holds core_ready low after a core reset until this level
  // shows that the node has seen it low, so that no reset passes unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_ack <= 1'b0;
    end else begin
      ready_ack <= !ready_seen;
    end
  end

  // The counts are taken when busy falls, and again when the engine becomes
  // ready after a core reset, when its counts are 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_before <= 1'b0;
      ready_before <= 1'b1;
      qualified <= '0;
      groups <= '0;
      unplaced <= '0;
    end else begin
      busy_before <= busy_seen;
      ready_before <= ready_seen;
      if ((busy_before && !busy_seen) || (ready_seen && !ready_before)) begin
        qualified <= result_qualified;
        groups <= result_groups;
        unplaced <= result_unplaced;
      end
    end
  end

  // register reads
  always_comb begin
    read_value = '0;
    read_refused = 1'b0;
    case (read_index)
      5'(REG_KIND): read_value[0] = job_kind;
      5'(REG_ROWS): read_value[24:0] = job_rows;
      5'(REG_S0_ADDR): read_value = job_s0_addr;
      5'(REG_S0_FORMAT): read_value = {22'd0, job_s0_rank, 2'd0, job_s0_width};
      5'(REG_S1_ADDR): read_value = job_s1_addr;
      5'(REG_S1_FORMAT): read_value = {22'd0, job_s1_rank, 2'd0, job_s1_width};
      5'(REG_RES_ADDR): read_value = job_res_addr;
      5'(REG_RES_FORMAT): read_value = {22'd0, job_res_rank, 4'd0, job_res_byte};
      5'(REG_PRED): read_value[1:0] = job_pred_mode;
      5'(REG_LO): read_value = job_lo;
      5'(REG_HI): read_value = job_hi;
      5'(REG_STATUS): read_value[1:0] = {ready_seen, busy};
      5'(REG_QUALIFIED): read_value[24:0] = qualified;
      5'(REG_GROUPS): read_value[9:0] = groups;
      5'(REG_UNPLACED): read_value[24:0] = unplaced;
      default: begin
        read_refused = 1'b1;
        for (int i = 0; i < 8; i++) begin
          if (read_index == 5'(REG_LIST0 + i)) begin
            read_value = job_list[32*i +: 32];
            read_refused = 1'b0;
          end
        end
      end
    endcase
  end

endmodule
