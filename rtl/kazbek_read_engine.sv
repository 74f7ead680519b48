// Answers of the packet path: read data and error packets
//
// A read job first collects its words into the read buffer, over the lane bus in one transfer for
// the lane targets or from the parser's global words for target 4. It then sends the header beat
// and drains the buffer into the outbound FIFO, one word a cycle while the FIFO has room. An error
// job is a single beat. Jobs run one at a time, in the order the parser hands them over.
module kazbek_read_engine
  import kazbek_pkg::*;
(
  input  logic             clk,
  input  logic             link_reset,
  input  logic             test_mode,

  input  logic             job_valid,
  input  logic             job_error,
  input  logic [63:0]      job_beat,
  output logic             job_ready,
  output logic             collecting,
  input  logic [5*64-1:0]  global_words,

  output logic             bus_request,
  input  logic             bus_grant,
  output lane_request_t    request,
  input  logic             request_ready,
  input  lane_response_t   response,

  output logic             out_write,
  output logic [64:0]      out_data,
  input  logic             out_full
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_BEAT,
    COLLECT_BUS,
    COLLECT_GLOBAL,
    HEADER_BEAT,
    WORDS
  } state_t;

  state_t      state;
  logic [63:0] header;
  logic [3:0]  lane;
  logic [3:0]  target;
  logic [7:0]  count;
  logic [8:0]  word_address;
  logic [7:0]  issued;
  logic [6:0]  written;
  logic [7:0]  read_index;
  logic [7:0]  moved;
  logic        buffer_valid;

  assign lane   = header[55:52];
  assign target = header[51:48];

  // output register
  logic out_valid;
  logic out_free;

  assign out_write = out_valid & ~out_full;
  assign out_free  = ~out_valid | ~out_full;

  // lane-bus reads
  logic request_accept;
  logic last_written;

  assign bus_request       = (state == COLLECT_BUS);
  assign request.valid     = (state == COLLECT_BUS) & bus_grant & (issued != count);
  assign request.broadcast = 1'b0;
  assign request.lane      = lane;
  assign request.write     = 1'b0;
  assign request.target    = target;
  assign request.address   = word_address;
  assign request.data      = '0;
  assign request_accept    = request.valid & request_ready;

  assign job_ready  = (state == IDLE);
  assign collecting = (state == COLLECT_BUS) | (state == COLLECT_GLOBAL);

  // read buffer
  logic        buffer_enable;
  logic        buffer_write;
  logic [6:0]  buffer_address;
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_read_data;
  logic        global_write;
  logic [63:0] global_word;
  logic        word_issue;
  logic        word_move;

  always_comb begin
    global_word = '0;
    for (int k = 0; k < 5; k++) begin
      if (word_address[2:0] == 3'(k)) begin
        global_word = global_words[64*k +: 64];
      end
    end
  end

  assign global_write = (state == COLLECT_GLOBAL);
  assign word_move    = buffer_valid & out_free;
  assign word_issue   = (state == WORDS) & (read_index != count) & (~buffer_valid | word_move);
  assign last_written = (7'(count - 8'd1) == written);

  always_comb begin
    buffer_enable     = word_issue;
    buffer_write      = 1'b0;
    buffer_address    = read_index[6:0];
    buffer_write_data = response.data;
    if (state == COLLECT_BUS) begin
      buffer_enable  = response.valid;
      buffer_write   = 1'b1;
      buffer_address = written;
    end else if (global_write) begin
      buffer_enable     = 1'b1;
      buffer_write      = 1'b1;
      buffer_address    = written;
      buffer_write_data = global_word;
    end
  end

  kazbek_ram_128x64 u_buffer (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  // sequence; nothing in it changes while idle with no job and an empty buffer register
  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = link_reset | (state != IDLE) | job_valid | buffer_valid;

  kazbek_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_enable),
    .test_mode (test_mode),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (link_reset) begin
      state        <= IDLE;
      buffer_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            header       <= job_beat;
            count        <= job_beat[7:0];
            word_address <= job_beat[24:16];
            issued       <= '0;
            written      <= '0;
            read_index   <= '0;
            moved        <= '0;
            if (job_error) begin
              state <= ERROR_BEAT;
            end else if (job_beat[51:48] == TARGET_GLOBAL) begin
              state <= COLLECT_GLOBAL;
            end else begin
              state <= COLLECT_BUS;
            end
          end
        end

        ERROR_BEAT: begin
          if (out_free) begin
            state <= IDLE;
          end
        end

        COLLECT_BUS: begin
          if (request_accept) begin
            issued       <= issued + 8'd1;
            word_address <= word_address + 9'd1;
          end
          if (response.valid) begin
            written <= written + 7'd1;
            if (last_written) begin
              state <= HEADER_BEAT;
            end
          end
        end

        COLLECT_GLOBAL: begin
          written      <= written + 7'd1;
          word_address <= word_address + 9'd1;
          if (last_written) begin
            state <= HEADER_BEAT;
          end
        end

        HEADER_BEAT: begin
          if (out_free) begin
            state <= WORDS;
          end
        end

        WORDS: begin
          if (word_issue) begin
            read_index <= read_index + 8'd1;
          end
          if (word_move) begin
            moved <= moved + 8'd1;
            if (moved == count - 8'd1) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      buffer_valid <= word_issue | (buffer_valid & ~word_move);
    end
  end

  // output beats
  logic beat_load;
  logic out_data_clk;

  assign beat_load = !link_reset && ((((state == ERROR_BEAT) || (state == HEADER_BEAT)) && out_free) || word_move);

  always_ff @(posedge clk) begin
    if (link_reset) begin
      out_valid <= 1'b0;
    end else if (beat_load) begin
      out_valid <= 1'b1;
    end else if (out_write) begin
      out_valid <= 1'b0;
    end
  end

  kazbek_clock_gate u_out_data_gate (
    .clk       (clk),
    .enable    (beat_load),
    .test_mode (test_mode),
    .gated_clk (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (state == ERROR_BEAT) begin
      out_data <= {1'b1, header};
    end else if (state == HEADER_BEAT) begin
      out_data <= {1'b0, header};
    end else begin
      out_data <= {(moved == count - 8'd1), buffer_read_data};
    end
  end

endmodule
