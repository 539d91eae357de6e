module prefetch_miter
  import rsi_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      request_valid,
  input logic [1:0]                request_cmd,
  input logic [X_BITS-1:0]         request_x,
  input logic [Y_BITS-1:0]         request_y,
  input logic [PICTURE_BITS-1:0]   request_picture,
  input logic [GROUP_BITS-1:0]     request_group,
  input logic [LINE_BITS-1:0]      request_line,
  input logic                      head_valid,
  input logic [PICTURE_BITS-1:0]   head_picture,
  input logic [LINE_BITS-1:0]      head_line,
  input logic [GROUP_BITS-1:0]     head_group,
  input logic [WATERMARK_BITS-1:0] head_watermark,
  input logic [Y_BITS-1:0]         range_last,
  input logic                      bist_busy,
  input logic                      bist_clear
);

  typedef struct packed {
    logic [Y_BITS-1:0]         clamp_row;
    logic                      clamp_clamped;
    logic                      clamp_empty;
    logic [3:0]                clamp_first_word;
    logic [2:0]                clamp_shift;
    logic                      head_take;
    logic                      head_write;
    logic [1:0]                head_pair;
    logic [BANK_ADDR_BITS-1:0] head_address;
    logic                      skip_error;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  rsi_prefetch u_original (
    .*,
    .clamp_row(original.clamp_row), .clamp_clamped(original.clamp_clamped),
    .clamp_empty(original.clamp_empty), .clamp_first_word(original.clamp_first_word),
    .clamp_shift(original.clamp_shift), .head_take(original.head_take), .head_write(original.head_write),
    .head_pair(original.head_pair), .head_address(original.head_address), .skip_error(original.skip_error)
  );

  rsi_prefetch_mutant u_mutant (
    .*,
    .clamp_row(mutant.clamp_row), .clamp_clamped(mutant.clamp_clamped),
    .clamp_empty(mutant.clamp_empty), .clamp_first_word(mutant.clamp_first_word),
    .clamp_shift(mutant.clamp_shift), .head_take(mutant.head_take), .head_write(mutant.head_write),
    .head_pair(mutant.head_pair), .head_address(mutant.head_address), .skip_error(mutant.skip_error)
  );

  // both copies start from any state, then two reset cycles; every input is free after them
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 1'b1;
    end
  end

  always_comb begin
    if (cycle != 2'd2) begin
      assume (!rst_n);
    end else begin
      assert (original == mutant);
    end
  end

endmodule
