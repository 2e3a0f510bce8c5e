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

  // Extra words after one stream word, which then loses its bs_last. Taken once.
  int          pad_after;         // -1 for none
  int          pad_words;
  int          pad_next;          // extra word due next, 0 for a stream word
  int          pad_hold;          // extra words offered before the source waits, -1 for no wait
  int          word_gap;          // cycles without an offer after each word taken
  int          gap_left;

  initial begin
    valid_percent = 100;
    restart_word = 0;
    next_word = 0;
    words_sent = 0;
    random_state = 32'h0b5e_0001;
    pad_after = -1;
    pad_words = 0;
    pad_next = 0;
    pad_hold = -1;
    word_gap = 0;
    gap_left = 0;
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
      pad_next = 0;
      gap_left = 0;
    end else if (armed) begin
      int word;
      word = next_word;
      if (gap_left > 0)
        gap_left--;
      if (bs_valid && bs_ready) begin
        words_sent <= words_sent + 1;
        gap_left = word_gap;
        if (pad_next == 0 && word == pad_after && pad_words > 0) begin
          pad_next = 1;
        end else if (pad_next > 0 && pad_next < pad_words) begin
          pad_next++;
        end else begin
          if (pad_next > 0) begin
            pad_next = 0;
            pad_after = -1;
          end
          word = following(word);
          next_word <= word;
        end
      end
      if (bs_valid && !bs_ready) begin
        bs_valid <= 1'b1;
      end else if (gap_left > 0 || (pad_hold >= 0 && pad_next > pad_hold)) begin
        bs_valid <= 1'b0;
      end else if (random_percent(random_state, valid_percent)) begin
        bs_valid <= 1'b1;
        if (pad_next > 0) begin
          bs_data <= {32'h5A5A_0000 + 32'(pad_next), 32'hA5A5_A5A5};
          bs_last <= pad_next == pad_words;
        end else begin
          bs_data <= stream_file[word][63:0];
          bs_last <= stream_file[word][64] && word != pad_after;
        end
      end else begin
        bs_valid <= 1'b0;
      end
    end
  end

endmodule
