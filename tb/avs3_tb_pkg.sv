package avs3_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_CFG0       = 12'h014;
  localparam logic [11:0] REG_CFG1       = 12'h018;
  localparam logic [11:0] REG_CFG2       = 12'h01C;
  localparam logic [11:0] REG_PERF0      = 12'h020;
  localparam logic [11:0] REG_PERF1      = 12'h024;
  localparam logic [11:0] REG_SEQ0       = 12'h028;
  localparam logic [11:0] REG_SEQ1       = 12'h02C;

  // bits that read back as written
  localparam logic [31:0] CFG0_MASK = 32'h000F_87FF;
  localparam logic [31:0] CFG1_MASK = 32'h007F_3F3F;
  localparam logic [31:0] CFG2_MASK = 32'h03FF_FFFF;
  localparam logic [31:0] SEQ0_MASK = 32'h00F3_F3FF;
  localparam logic [31:0] SEQ1_MASK = 32'h00F7_7777;

  localparam logic [31:0] ID_VALUE = 32'h4156_5333;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // AHB TRANSFERS
  // A transfer with select low goes to another slave on the bus, whose data
  // phase holds hready low for other_waits cycles.
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [7:0]  other_waits;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
    logic [7:0]  waits;
  } ahb_response_t;

  function automatic ahb_request_t ahb_access(input logic write, input logic [11:0] address,
                                              input logic [31:0] wdata = '0);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = HTRANS_NONSEQ;
    request.write = write;
    request.size = 3'd2;
    request.address = address;
    request.wdata = wdata;
    request.other_waits = '0;
    return request;
  endfunction

  // CASE STORAGE
  localparam int SLICE_MAX   = 256;
  localparam int STREAM_MAX  = 1 << 18;
  localparam int RECORD_MAX  = 1 << 15;
  localparam int HANDOFF_MAX = 1 << 14;

  localparam int SLICE_WORDS_MAX = 6;
  localparam int ERROR_BAD_POSITION = 2;
  localparam int ERROR_REFUSED = 5;

  logic [31:0]  slice_file   [0:SLICE_WORDS_MAX*SLICE_MAX];
  logic [67:0]  stream_file  [0:STREAM_MAX-1];
  logic [127:0] record_file  [0:RECORD_MAX-1];
  logic [191:0] handoff_file [0:HANDOFF_MAX-1];

  int slice_total;
  int stream_total;
  int record_total;
  int handoff_total;

  // Per slice, in file order. A handoff base or count of -1 is unknown, because
  // the records of an error slice do not show how many residuals it had.
  logic [31:0] slice_cfg0 [SLICE_MAX];
  logic [31:0] slice_cfg1 [SLICE_MAX];
  logic [31:0] slice_cfg2 [SLICE_MAX];
  logic [31:0] slice_seq0 [SLICE_MAX];
  logic [31:0] slice_seq1 [SLICE_MAX];
  int slice_error         [SLICE_MAX];
  int slice_stream_base   [SLICE_MAX];
  int slice_record_base   [SLICE_MAX];
  int slice_record_count  [SLICE_MAX];
  int slice_handoff_base  [SLICE_MAX];
  int slice_handoff_count [SLICE_MAX];

  // FAILURE
  task automatic bench_fail(input string reason);
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  // PSEUDO-RANDOM NUMBERS
  // Each agent keeps its own state, so stimulus does not depend on process order.
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0) state = 32'h1234_5678;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = next_random(state);
    if (high <= low) return low;
    return low + int'(value % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_percent(inout int unsigned state, input int percent);
    return random_range(state, 0, 99) < percent;
  endfunction

  // RECORD FIELDS
  function automatic int record_field_count(input logic [3:0] kind);
    case (kind)
      4'd1:    return 9;
      4'd2:    return 35;
      4'd3:    return 6;
      4'd4:    return 2;
      default: return 0;
    endcase
  endfunction

  function automatic void record_field(input logic [3:0] kind, input int index,
                                       output string name, output int msb, output int lsb);
    name = "?";
    msb = 0;
    lsb = 0;
    case (kind)
      4'd1: case (index)
        0: begin name = "lcu_x";      msb = 123; lsb = 118; end
        1: begin name = "lcu_y";      msb = 117; lsb = 112; end
        2: begin name = "sao_merge";  msb = 111; lsb = 110; end
        3: begin name = "sao_y";      msb = 109; lsb = 82;  end
        4: begin name = "sao_u";      msb = 81;  lsb = 54;  end
        5: begin name = "sao_v";      msb = 53;  lsb = 26;  end
        6: begin name = "alf_flag";   msb = 25;  lsb = 23;  end
        7: begin name = "qp_delta";   msb = 22;  lsb = 16;  end
        8: begin name = "unused";     msb = 15;  lsb = 0;   end
        default: ;
      endcase
      4'd2: case (index)
        0:  begin name = "x4";          msb = 123; lsb = 113; end
        1:  begin name = "y4";          msb = 112; lsb = 102; end
        2:  begin name = "log2_w";      msb = 101; lsb = 99;  end
        3:  begin name = "log2_h";      msb = 98;  lsb = 96;  end
        4:  begin name = "qt_depth";    msb = 95;  lsb = 93;  end
        5:  begin name = "unused_92";   msb = 92;  lsb = 90;  end
        6:  begin name = "prediction";  msb = 89;  lsb = 88;  end
        7:  begin name = "umve";        msb = 87;  lsb = 87;  end
        8:  begin name = "affine";      msb = 86;  lsb = 86;  end
        9:  begin name = "dt";          msb = 85;  lsb = 85;  end
        10: begin name = "inter_dir";   msb = 84;  lsb = 83;  end
        11: begin name = "ref_idx_l0";  msb = 82;  lsb = 81;  end
        12: begin name = "ref_idx_l1";  msb = 80;  lsb = 79;  end
        13: begin name = "amvr_idx";    msb = 78;  lsb = 76;  end
        14: begin name = "merge_idx";   msb = 75;  lsb = 72;  end
        15: begin name = "umve_step";   msb = 71;  lsb = 69;  end
        16: begin name = "umve_dir";    msb = 68;  lsb = 67;  end
        17: begin name = "luma_mode0";  msb = 66;  lsb = 61;  end
        18: begin name = "luma_mode1";  msb = 60;  lsb = 55;  end
        19: begin name = "luma_mode2";  msb = 54;  lsb = 49;  end
        20: begin name = "luma_mode3";  msb = 48;  lsb = 43;  end
        21: begin name = "chroma_mode"; msb = 42;  lsb = 40;  end
        22: begin name = "cbf_yuv";     msb = 39;  lsb = 37;  end
        23: begin name = "mtt_depth";   msb = 36;  lsb = 33;  end
        24: begin name = "part_shape";  msb = 32;  lsb = 30;  end
        25: begin name = "cu_tag";      msb = 29;  lsb = 22;  end
        26: begin name = "tree_type";   msb = 21;  lsb = 20;  end
        27: begin name = "cbf_y_parts"; msb = 19;  lsb = 16;  end
        28: begin name = "ipf";         msb = 15;  lsb = 15;  end
        29: begin name = "pbt";         msb = 14;  lsb = 14;  end
        30: begin name = "ext_amvr";    msb = 13;  lsb = 13;  end
        31: begin name = "smvd";        msb = 12;  lsb = 12;  end
        32: begin name = "ipcm_luma";   msb = 11;  lsb = 11;  end
        33: begin name = "ipcm_chroma"; msb = 10;  lsb = 10;  end
        34: begin name = "unused_9";    msb = 9;   lsb = 0;   end
        default: ;
      endcase
      4'd3: case (index)
        0: begin name = "list";     msb = 123; lsb = 123; end
        1: begin name = "mvd_x0";   msb = 122; lsb = 107; end
        2: begin name = "mvd_y0";   msb = 106; lsb = 91;  end
        3: begin name = "mvd_x1";   msb = 90;  lsb = 75;  end
        4: begin name = "mvd_y1";   msb = 74;  lsb = 59;  end
        5: begin name = "cu_tag";   msb = 58;  lsb = 51;  end
        default: ;
      endcase
      4'd4: case (index)
        0: begin name = "error_code";  msb = 123; lsb = 120; end
        1: begin name = "slice_count"; msb = 119; lsb = 112; end
        default: ;
      endcase
      default: ;
    endcase
  endfunction

  // MVD records that follow a CU header record: one per list of an AMVP CU, one for a SMVD CU
  function automatic int mvd_record_count(input logic [127:0] header);
    if (header[84:83] == 2'd3 && !header[12])
      return 2;
    return header[84:83] != 2'd0 ? 1 : 0;
  endfunction

  // A CU header record that hands a residual or raw samples to the coefficient decoder
  function automatic bit record_hands_off(input logic [127:0] header);
    return header[127:124] == 4'd2 && (header[39:37] != 3'd0 || header[11:10] != 2'd0);
  endfunction

  function automatic logic [127:0] bit_range(input logic [191:0] value, input int msb, input int lsb);
    logic [191:0] shifted;
    logic [191:0] mask;
    shifted = value >> lsb;
    mask = (192'd1 << (msb - lsb + 1)) - 192'd1;
    return 128'(shifted & mask);
  endfunction

  function automatic string record_kind_name(input logic [3:0] kind);
    case (kind)
      4'd1:    return "LCU header";
      4'd2:    return "CU header";
      4'd3:    return "MVD";
      4'd4:    return "slice end";
      default: return $sformatf("unknown type %0d", kind);
    endcase
  endfunction

  // Prints both records field by field and marks the fields that differ.
  task automatic show_record_mismatch(input logic [127:0] expected, input logic [127:0] actual);
    string name;
    int msb;
    int lsb;
    $display("  expected %032h (%s)", expected, record_kind_name(expected[127:124]));
    $display("  actual   %032h (%s)", actual, record_kind_name(actual[127:124]));
    if (expected[127:124] != actual[127:124]) begin
      $display("  record type differs");
      return;
    end
    for (int i = 0; i < record_field_count(expected[127:124]); i++) begin
      record_field(expected[127:124], i, name, msb, lsb);
      $display("  %-12s expected %0d actual %0d%s", name,
               bit_range(192'(expected), msb, lsb), bit_range(192'(actual), msb, lsb),
               bit_range(192'(expected), msb, lsb) != bit_range(192'(actual), msb, lsb) ? "  <-- differs" : "");
    end
    if (expected[127:124] == 4'd4 && expected[111:0] != actual[111:0])
      $display("  unused bits differ");
  endtask

  // HANDOFF FIELDS
  localparam int HANDOFF_FIELDS = 16;

  task automatic show_handoff_mismatch(input logic [95:0] expected, input logic [95:0] actual);
    string names [HANDOFF_FIELDS] = '{"R", "V", "P", "lcu_x4", "lcu_y4", "log2_w", "log2_h", "intra", "cbf_y_parts",
                                      "cbf_u", "cbf_v", "split", "raw_planes", "luma_mode0", "unused_87", "cu_tag"};
    int msbs [HANDOFF_FIELDS] = '{8, 17, 49, 54, 59, 62, 65, 66, 70, 71, 72, 75, 77, 83, 87, 95};
    int lsbs [HANDOFF_FIELDS] = '{0, 9, 18, 50, 55, 60, 63, 66, 67, 71, 72, 73, 76, 78, 84, 88};
    $display("  expected %024h", expected);
    $display("  actual   %024h", actual);
    for (int i = 0; i < HANDOFF_FIELDS; i++)
      $display("  %-12s expected %0d actual %0d%s", names[i],
               bit_range(192'(expected), msbs[i], lsbs[i]), bit_range(192'(actual), msbs[i], lsbs[i]),
               bit_range(192'(expected), msbs[i], lsbs[i]) != bit_range(192'(actual), msbs[i], lsbs[i]) ? "  <-- differs" : "");
  endtask

  // CASE LOADING
  task automatic load_case(input string name);
    string folder;
    int record_index;
    int handoff_index;
    bit handoffs_known;
    int last_count;
    int slice_words;

    // case folder, +cases=DIR for another one
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/";
    if (folder.len() > 0 && folder[folder.len() - 1] != "/")
      folder = {folder, "/"};
    folder = {folder, name, "/"};
    for (int i = 0; i <= SLICE_WORDS_MAX * SLICE_MAX; i++)
      slice_file[i] = '1;
    stream_file[0] = '1;
    record_file[0] = '1;
    handoff_file[0] = '1;
    $readmemh({folder, "slices.hex"}, slice_file);
    $readmemh({folder, "stream.hex"}, stream_file);
    $readmemh({folder, "records.hex"}, record_file);
    $readmemh({folder, "handoffs.hex"}, handoff_file);

    // stream: a slice starts after the previous bs_last word
    stream_total = 0;
    last_count = 0;
    slice_stream_base[0] = 0;
    while (stream_file[stream_total] !== {68{1'b1}}) begin
      if (stream_total == STREAM_MAX - 1 || $isunknown(stream_file[stream_total]))
        bench_fail({folder, "stream.hex has no sentinel or is too long"});
      if (stream_file[stream_total][64]) begin
        last_count++;
        if (last_count < SLICE_MAX)
          slice_stream_base[last_count] = stream_total + 1;
      end
      stream_total++;
    end

    // slices: CFG0, CFG1, CFG2, SEQ0 and SEQ1, and the error code where a sixth word gives it
    slice_total = last_count;
    if (slice_total == 0 || slice_total > SLICE_MAX)
      bench_fail($sformatf("%sstream.hex has %0d bs_last words", folder, slice_total));
    slice_words = 0;
    while (slice_words <= SLICE_WORDS_MAX * slice_total && slice_file[slice_words] !== 32'hFFFF_FFFF)
      slice_words++;
    if (slice_words != 5 * slice_total && slice_words != 6 * slice_total)
      bench_fail($sformatf("%sslices.hex holds %0d words for the %0d slices of stream.hex, not five or six a slice",
                           folder, slice_words, slice_total));
    slice_words /= slice_total;
    for (int s = 0; s < slice_total; s++) begin
      for (int k = 0; k < slice_words; k++)
        if ($isunknown(slice_file[slice_words*s+k]))
          bench_fail({folder, "slices.hex is cut short"});
      slice_cfg0[s] = slice_file[slice_words*s];
      slice_cfg1[s] = slice_file[slice_words*s+1];
      slice_cfg2[s] = slice_file[slice_words*s+2];
      slice_seq0[s] = slice_file[slice_words*s+3];
      slice_seq1[s] = slice_file[slice_words*s+4];
      slice_error[s] = slice_words == 6 ? int'(slice_file[slice_words*s+5][3:0]) : -1;
    end

    // records: an error slice has only its slice end record
    record_index = 0;
    handoff_index = 0;
    handoffs_known = 1;
    for (int s = 0; s < slice_total; s++) begin
      slice_record_base[s] = record_index;
      slice_handoff_base[s] = handoffs_known ? handoff_index : -1;
      slice_handoff_count[s] = 0;
      forever begin
        if (record_index == RECORD_MAX - 1 || record_file[record_index] === '1 || $isunknown(record_file[record_index]))
          bench_fail($sformatf("%srecords.hex ends inside slice %0d", folder, s));
        if (record_hands_off(record_file[record_index]))
          slice_handoff_count[s]++;
        record_index++;
        if (record_file[record_index-1][127:124] == 4'd4)
          break;
      end
      slice_record_count[s] = record_index - slice_record_base[s];
      if (slice_error[s] < 0)
        slice_error[s] = int'(record_file[record_index-1][123:120]);
      if (int'(record_file[record_index-1][123:120]) != slice_error[s])
        bench_fail($sformatf("%s: slice %0d expects error %0d in slices.hex but %0d in records.hex",
                             folder, s, slice_error[s], record_file[record_index-1][123:120]));
      // A refused command decodes no bin, so the handoffs of later slices stay known.
      if (slice_error[s] != 0) begin
        if (slice_record_count[s] != 1)
          bench_fail($sformatf("%s: error slice %0d has more than its slice end record", folder, s));
        if (slice_error[s] != ERROR_REFUSED) begin
          slice_handoff_count[s] = -1;
          handoffs_known = 0;
        end
      end else begin
        handoff_index += slice_handoff_count[s];
      end
    end
    if (record_file[record_index] !== '1)
      bench_fail({folder, "records.hex has records after the last slice end"});
    record_total = record_index;

    handoff_total = 0;
    while (handoff_file[handoff_total] !== '1) begin
      if (handoff_total == HANDOFF_MAX - 1 || $isunknown(handoff_file[handoff_total]))
        bench_fail({folder, "handoffs.hex has no sentinel or is too long"});
      handoff_total++;
    end
    if (handoffs_known && handoff_total != handoff_index)
      bench_fail($sformatf("%s: handoffs.hex has %0d entries, the records show %0d residuals",
                           folder, handoff_total, handoff_index));

    // The coefficient decoder reads raw IPCM samples after the terminating bin, so a handoff with raw planes must
    // return a position at least their length past the sent one, at the slice's bit depth.
    for (int s = 0; s < slice_total; s++)
      for (int h = slice_handoff_base[s]; h >= 0 && h < slice_handoff_base[s] + slice_handoff_count[s]; h++)
        if (handoff_file[h][173:172] != 2'b00) begin
          longint raw_bits;
          longint returned;
          int     log2_area;
          log2_area = int'(handoff_file[h][158:156]) + int'(handoff_file[h][161:159]);
          raw_bits = 0;
          if (handoff_file[h][172])
            raw_bits += longint'(1) << log2_area;
          if (handoff_file[h][173])
            raw_bits += longint'(1) << (log2_area - 1);
          raw_bits *= longint'(slice_seq0[s][23:20]);
          returned = longint'(handoff_file[h][49:18]) - longint'(handoff_file[h][145:114]);
          if (returned < raw_bits)
            bench_fail($sformatf("%s: handoff %0d of slice %0d returns %0d bits on for %0d raw bits", folder,
                                 h - slice_handoff_base[s], s, returned, raw_bits));
        end

    $display("case %s: %0d slices, %0d stream words, %0d records, %0d handoffs",
             name, slice_total, stream_total, record_total, handoff_total);
  endtask

endpackage
