// Dual-clock FIFO of 16 entries with Gray-coded pointers
//
// Entries are written on the write clock, each behind its own clock gate, and read through a 16:1
// mux into an output register on the read clock (first word fall through). Each side sees the
// other's Gray pointer through a two-stage synchronizer, so full and empty are late by the
// synchronizer delay but never wrong. Both resets clear only their own side's pointers, so the
// reset control must keep each side in reset until the other side's pointers are clean.
module kazbek_async_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             test_mode,

  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_full_next,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH        = 16;
  localparam int POINTER_BITS = 5;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // write pointer
  logic                    write_take;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_gray;

  assign write_take        = write_enable & ~write_full;
  assign write_binary_next = write_binary + POINTER_BITS'(write_take);
  assign write_gray_next   = to_gray(write_binary_next);
  assign write_full_next   = (write_gray_next == {~read_gray_sync[4:3], read_gray_sync[2:0]});

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_full   <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_full   <= write_full_next;
    end
  end

  kazbek_synchronizer #(
    .WIDTH (POINTER_BITS)
  ) u_read_to_write (
    .clk (write_clk),
    .rst (write_reset),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // storage, one gated clock an entry
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    kazbek_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_take & (write_binary[3:0] == 4'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  // read pointer
  logic                    read_empty;
  logic                    read_load;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] write_gray_sync;

  assign read_load        = ~read_empty & (~read_valid | read_ready);
  assign read_binary_next = read_binary + POINTER_BITS'(read_load);
  assign read_gray_next   = to_gray(read_binary_next);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_empty  <= 1'b1;
      read_valid  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      read_empty  <= (read_gray_next == write_gray_sync);
      if (read_load) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // output register, loaded at the same edges as before, so the synchronized pointer still qualifies it
  logic read_data_clk;

  kazbek_clock_gate u_read_data_gate (
    .clk       (read_clk),
    .enable    (read_load),
    .test_mode (test_mode),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= storage[read_binary[3:0]];
  end

  kazbek_synchronizer #(
    .WIDTH (POINTER_BITS)
  ) u_write_to_read (
    .clk (read_clk),
    .rst (read_reset),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // no write into a full FIFO, unknowns before the first reset pass
  assert property (@(posedge write_clk) disable iff (write_reset) ((write_enable && write_full) !== 1'b1));

endmodule
