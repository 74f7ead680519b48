// Bin accumulator of one lane.
// We sum the eye errors of each dwell and AND its compared flags, level with the sequencer's
// tags. For a dwell whose last word was at the pins in cycle E, the bank read goes out in E+5,
// the read register and the 48-bit add are in E+7 and the sum register drives the write in E+8.
// A dwell with a word not compared is reported spoiled, and neither it nor a dwell of an old
// epoch is written.
module kazbek_bin_accumulator
  import kazbek_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // front outputs and tags, level
  input  logic        word_compared,
  input  logic [6:0]  eye_errors,
  input  logic        tag_dwell,
  input  logic        tag_start,
  input  logic        tag_last,
  input  logic [8:0]  tag_bin,
  input  logic        tag_first,
  input  logic        tag_epoch,
  input  logic        epoch,

  output logic        dwell_spoiled,

  // lane-bus reads
  output logic [1:0]  bank_busy,
  input  logic [1:0]  bus_enable,
  input  logic [7:0]  bus_address,
  output logic [1:0][63:0] bank_read_data
);

  // 72 errors a word over 65535 words
  localparam int SUM_BITS = 23;

  // dwell sum
  logic [SUM_BITS-1:0] dwell_sum;
  logic                dwell_compared;
  logic [SUM_BITS-1:0] sum_next;
  logic                compared_next;

  assign sum_next      = (tag_start ? '0 : dwell_sum) + SUM_BITS'(eye_errors);
  assign compared_next = (tag_start || dwell_compared) && word_compared;

  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_sum      <= '0;
      dwell_compared <= 1'b0;
    end else if (tag_dwell) begin
      dwell_sum      <= sum_next;
      dwell_compared <= compared_next;
    end
  end

  // dwell end, E+5
  logic                dwell_end;
  logic                read_issue;

  assign dwell_end  = tag_dwell && tag_last;
  assign read_issue = dwell_end && !tag_first;

  // held from E+6 until the next dwell ends
  logic [SUM_BITS-1:0] final_sum;
  logic [8:0]          final_bin;
  logic                final_first;
  logic                final_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_sum   <= '0;
      final_bin   <= '0;
      final_first <= 1'b0;
      final_good  <= 1'b0;
    end else if (dwell_end) begin
      final_sum   <= sum_next;
      final_bin   <= tag_bin;
      final_first <= tag_first;
      final_good  <= compared_next && (tag_epoch == epoch);
    end
  end

  // stages E+6 to E+8
  logic read_stage;
  logic add_stage;
  logic write_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage    <= 1'b0;
      add_stage     <= 1'b0;
      write_stage   <= 1'b0;
      dwell_spoiled <= 1'b0;
    end else begin
      read_stage    <= dwell_end;
      add_stage     <= read_stage && final_good;
      write_stage   <= add_stage;
      dwell_spoiled <= dwell_end && !compared_next && (tag_epoch == epoch);
    end
  end

  // read register, E+7; bits 62:48 are never kept
  logic [63:0] bank_data;
  logic        old_flag;
  logic [47:0] old_count;

  assign bank_data = bank_read_data[final_bin[0]];

  always_ff @(posedge clk) begin
    if (read_stage && !final_first) begin
      old_flag  <= bank_data[63];
      old_count <= bank_data[47:0];
    end
  end

  // bin add into the sum register, E+7
  logic        sum_flag;
  logic [47:0] sum_count;

  always_ff @(posedge clk) begin
    if (add_stage) begin
      if (final_first) begin
        sum_flag  <= 1'b0;
        sum_count <= 48'(final_sum);
      end else begin
        sum_flag  <= old_flag;
        sum_count <= old_count + 48'(final_sum);
      end
    end
  end

  // banks, bin bit 0 selects; held off during reset so that the state left over from before
  // the reset cannot overwrite the bins, which a main reset keeps
  logic [1:0]  acc_enable;
  logic        acc_write;
  logic [7:0]  acc_address;
  logic [63:0] acc_write_data;

  always_comb begin
    acc_write   = write_stage;
    acc_address = write_stage ? final_bin[8:1] : tag_bin[8:1];
    for (int bank = 0; bank < 2; bank++) begin
      acc_enable[bank] = !rst
                      && ((write_stage && final_bin[0] == bank[0]) || (read_issue && tag_bin[0] == bank[0]));
    end
  end

  assign acc_write_data = {sum_flag, 15'b0, sum_count};
  assign bank_busy      = acc_enable;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    kazbek_ram_256x64 u_bank (
      .clk            (clk),
      .test_mode      (test_mode),
      .acc_enable     (acc_enable[bank]),
      .acc_write      (acc_write),
      .acc_address    (acc_address),
      .acc_write_data (acc_write_data),
      .bus_enable     (bus_enable[bank]),
      .bus_address    (bus_address),
      .read_data      (bank_read_data[bank])
    );
  end

  // a read and a write of the accumulator never share a cycle
  read_write_apart: assert property (@(posedge clk) disable iff (rst) !(write_stage && read_issue));

endmodule
