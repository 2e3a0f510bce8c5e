module bitstream_source
  import avs3_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic        bs_valid,
  output logic [63:0] bs_data,
  output logic        bs_last,
  input  logic        bs_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  int          valid_percent;     // chance of offering a word in a free cycle
  int          restart_word;      // stream position taken at reset
  int          next_word;
  longint      words_sent;
  int unsigned random_state;

  initial begin
    valid_percent = 100;
    restart_word = 0;
    next_word = 0;
    words_sent = 0;
    random_state = 32'h0b5e_0001;
  end

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h0b5e_0001;
  endtask

  function automatic int following(input int word);
    return (word + 1 == stream_total) ? 0 : word + 1;
  endfunction

  // WORD OFFER
  // The stream wraps after its last slice, so that slices can be run again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_valid <= 1'b0;
      bs_data <= '0;
      bs_last <= 1'b0;
      next_word <= restart_word;
    end else if (armed) begin
      int word;
      word = next_word;
      if (bs_valid && bs_ready) begin
        word = following(word);
        next_word <= word;
        words_sent <= words_sent + 1;
      end
      if ((bs_valid && !bs_ready) || random_percent(random_state, valid_percent)) begin
        bs_valid <= 1'b1;
        bs_data <= stream_file[word][63:0];
        bs_last <= stream_file[word][64];
      end else begin
        bs_valid <= 1'b0;
      end
    end
  end

endmodule
