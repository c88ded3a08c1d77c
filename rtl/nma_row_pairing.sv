// Row pairing: joins each key batch, with its qualify bits, to the measure
// batch of the same rows, and hands the qualifying rows to the aggregator two
// at a time in row order. Two batch buffers alternate, so one drains while
// the next is filled. A batch without qualifying rows is dropped at capture.
module nma_row_pairing
  import nma_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                capture_key,
  input  logic                capture_measure,
  input  logic [32*LANES-1:0] values,
  input  logic [LANES-1:0]    qualify,
  output logic                blocked,

  output logic [1:0]          row_valid,
  output logic [63:0]         row_key,
  output logic [63:0]         row_measure,
  input  logic                row_ready,
  output logic                empty
);

  logic [1:0]                 full;
  logic [LANES-1:0]           pending [2];
  logic                       write_index;
  logic                       read_index;
  logic                       any_qualify;
  logic                       out_free;
  logic                       load;
  logic [LANES-1:0]           read_pending;
  logic [LANES-1:0]           first_row;
  logic [LANES-1:0]           other_rows;
  logic [LANES-1:0]           second_row;
  logic [LANES-1:0]           left_rows;
  logic [32*LANES-1:0]        read_keys;
  logic [32*LANES-1:0]        read_measures;
  logic [31:0]                first_key;
  logic [31:0]                second_key;
  logic [31:0]                first_measure;
  logic [31:0]                second_measure;
  logic [1:0]                 key_clk;
  logic [1:0]                 measure_clk;
  logic                       out_clk;

  assign any_qualify = |qualify;
  assign blocked = full[write_index];

  // batch buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [32*LANES-1:0] keys;
    logic [32*LANES-1:0] measures;

    nma_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (capture_key && write_index == 1'(b)),
      .test_enable(scan_en),
      .gated_clk  (key_clk[b])
    );

    always_ff @(posedge key_clk[b]) begin
      keys <= values;
    end

    nma_clock_gate u_measure_gate (
      .clk        (clk),
      .enable     (capture_measure && write_index == 1'(b)),
      .test_enable(scan_en),
      .gated_clk  (measure_clk[b])
    );

    always_ff @(posedge measure_clk[b]) begin
      measures <= values;
    end
  end

  // buffer state
  // A buffer is written only while it is not full and read only while it
  // is, so the two updates below never meet on one buffer.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      full <= 2'b00;
      pending[0] <= '0;
      pending[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (capture_measure && write_index == 1'(b)) begin
          full[b] <= any_qualify;
          pending[b] <= qualify;
        end else if (load && read_index == 1'(b)) begin
          full[b] <= left_rows != '0;
          pending[b] <= left_rows;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      if (capture_measure && any_qualify) begin
        write_index <= !write_index;
      end
      if (load && left_rows == '0) begin
        read_index <= !read_index;
      end
    end
  end

  // next two rows
  assign read_pending = pending[read_index];
  assign read_keys = read_index ? g_buffer[1].keys : g_buffer[0].keys;
  assign read_measures = read_index ? g_buffer[1].measures : g_buffer[0].measures;
  assign first_row = read_pending & (~read_pending + 1'b1);
  assign other_rows = read_pending & ~first_row;
  assign second_row = other_rows & (~other_rows + 1'b1);
  assign left_rows = other_rows & ~second_row;

  always_comb begin
    first_key = '0;
    second_key = '0;
    first_measure = '0;
    second_measure = '0;
    for (int j = 0; j < LANES; j++) begin
      first_key = first_key | ({32{first_row[j]}} & read_keys[32*j +: 32]);
      second_key = second_key | ({32{second_row[j]}} & read_keys[32*j +: 32]);
      first_measure = first_measure | ({32{first_row[j]}} & read_measures[32*j +: 32]);
      second_measure = second_measure | ({32{second_row[j]}} & read_measures[32*j +: 32]);
    end
  end

  // offered rows
  assign out_free = row_valid == 2'b00 || row_ready;
  assign load = out_free && full[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      row_valid <= 2'b00;
    end else if (out_free) begin
      row_valid <= load ? {second_row != '0, 1'b1} : 2'b00;
    end
  end

  nma_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    row_key <= {second_key, first_key};
    row_measure <= {second_measure, first_measure};
  end

  assign empty = full == 2'b00 && row_valid == 2'b00;

endmodule
