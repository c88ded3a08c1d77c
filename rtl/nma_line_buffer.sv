// Line buffer: 128 slots of 256 bits in four macros, with a filled bit per slot.
module nma_line_buffer
  import nma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     fill_valid,
  input  logic [SLOT_BITS-1:0]     fill_slot,
  input  logic [LINE_BITS-1:0]     fill_data,

  input  logic [1:0]               release_valid,
  input  logic [SLOT_BITS-1:0]     release_slot0,
  input  logic [SLOT_BITS-1:0]     release_slot1,
  output logic [SLOTS-1:0]         filled,

  input  logic                     read_enable,
  input  logic [SLOT_BITS-1:0]     read_slot,
  output logic [LINE_BITS-1:0]     read_data
);

  localparam int MACROS = LINE_BITS / 64;

  // slot state
  // A fill never meets a release of its own slot, because the slot is only
  // requested again after the release has been seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (fill_valid && fill_slot == SLOT_BITS'(i)) begin
          filled[i] <= 1'b1;
        end else if ((release_valid[0] && release_slot0 == SLOT_BITS'(i)) ||
                     (release_valid[1] && release_slot1 == SLOT_BITS'(i))) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    nma_sram_1r1w_128x64 u_sram (
      .clk         (clk),
      .read_enable (read_enable),
      .read_addr   (read_slot),
      .read_data   (read_data[64*m +: 64]),
      .write_enable(fill_valid),
      .write_addr  (fill_slot),
      .write_data  (fill_data[64*m +: 64])
    );
  end

endmodule
