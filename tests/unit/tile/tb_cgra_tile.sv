// Unit bench of cgra_tile at its pins, played from a script of the generator.
module tb_cgra_tile;
  import cgra_pkg::*;

  localparam int LANES = 12;
  localparam int LINK_LANES = 8;
  localparam int CHAIN_LANE = 8;
  localparam int RESULT_LANE = 10;
  localparam int MAX_REPORTS = 20;

  logic                       clk;
  logic                       rst;
  logic                       noc_clk;
  logic                       noc_rst;
  logic [2*LINK_W-1:0]        link_w_in;
  logic [2*LINK_W-1:0]        link_w_out;
  logic [2*LINK_W-1:0]        link_e_in;
  logic [2*LINK_W-1:0]        link_e_out;
  logic [2*LINK_W-1:0]        link_n_in;
  logic [2*LINK_W-1:0]        link_n_out;
  logic [2*LINK_W-1:0]        link_s_in;
  logic [2*LINK_W-1:0]        link_s_out;
  logic [2*CHAIN_W-1:0]       chain_in;
  logic [2*CHAIN_W-1:0]       chain_out;
  logic [2*RES_W-1:0]         res_in;
  logic [2*RES_W-1:0]         res_out;
  logic                       ctl_swap;
  logic [SLOT_BITS-1:0]       ctl_slot;
  logic                       ctl_active;
  logic                       ctl_drained;
  logic [1:0]                 ctl_error;
  logic [NOC_W-1:0]           noc_in;
  logic [NOC_W-1:0]           noc_out;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  initial clk = 1'b0;
  always #5 clk = ~clk;
  initial noc_clk = 1'b0;
  always #4 noc_clk = ~noc_clk;

  cgra_tile dut (
    .clk         (clk),
    .rst         (rst),
    .noc_clk     (noc_clk),
    .noc_rst     (noc_rst),
    .link_w_in   (link_w_in),
    .link_w_out  (link_w_out),
    .link_e_in   (link_e_in),
    .link_e_out  (link_e_out),
    .link_n_in   (link_n_in),
    .link_n_out  (link_n_out),
    .link_s_in   (link_s_in),
    .link_s_out  (link_s_out),
    .chain_in    (chain_in),
    .chain_out   (chain_out),
    .res_in      (res_in),
    .res_out     (res_out),
    .ctl_swap    (ctl_swap),
    .ctl_slot    (ctl_slot),
    .ctl_active  (ctl_active),
    .ctl_drained (ctl_drained),
    .ctl_error   (ctl_error),
    .noc_in      (noc_in),
    .noc_out     (noc_out),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // NoC held idle in reset
  initial begin
    noc_rst = 1'b1;
    noc_in = '0;
  end

  // Pin values of the next cycle, as the script sets them
  logic [LINK_W-1:0]  next_link [LINK_LANES];
  logic [CHAIN_W-1:0] next_chain [2];
  logic [RES_W-1:0]   next_res [2];
  logic               next_rst;
  logic               next_swap;
  logic [SLOT_BITS-1:0] next_slot;
  logic               next_active;
  logic               next_garbage;
  logic               next_swap_check;

  // Expected words: exact ones by cycle and lane, free ones in order per lane
  typedef struct packed {
    logic [3:0]       lane;
    logic [RES_W-1:0] word;
  } free_word_t;

  logic [RES_W-1:0] exact [longint];
  free_word_t       free_words [$];

  int    errors = 0;
  int    tick = 0;
  int    words_checked = 0;
  int    expectations = 0;
  int    checkpoints = 0;
  bit    watching = 1'b0;
  bit    watching_ctl = 1'b0;
  string path;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR: cycle %0d: %s", tick, text);
    end
  endtask

  function automatic string lane_name(input int lane);
    case (lane)
      0, 1: return $sformatf("link_w_out row %0d", lane);
      2, 3: return $sformatf("link_e_out row %0d", lane - 2);
      4, 5: return $sformatf("link_n_out column %0d", lane - 4);
      6, 7: return $sformatf("link_s_out column %0d", lane - 6);
      8, 9: return $sformatf("chain_out row %0d", lane - CHAIN_LANE);
      default: return $sformatf("res_out row %0d", lane - RESULT_LANE);
    endcase
  endfunction

  function automatic logic [RES_W-1:0] output_word(input int lane);
    case (lane)
      0, 1: return RES_W'(link_w_out[LINK_W*lane +: LINK_W]);
      2, 3: return RES_W'(link_e_out[LINK_W*(lane-2) +: LINK_W]);
      4, 5: return RES_W'(link_n_out[LINK_W*(lane-4) +: LINK_W]);
      6, 7: return RES_W'(link_s_out[LINK_W*(lane-6) +: LINK_W]);
      8, 9: return RES_W'(chain_out[CHAIN_W*(lane-CHAIN_LANE) +: CHAIN_W]);
      default: return res_out[RES_W*(lane-RESULT_LANE) +: RES_W];
    endcase
  endfunction

  function automatic int valid_bit(input int lane);
    if (lane < LINK_LANES) return LINK_VALID;
    if (lane < RESULT_LANE) return CHAIN_VALID;
    return RES_VALID;
  endfunction

  function automatic logic [2:0] hops_of(input logic [RES_W-1:0] word);
    return word[RES_HOPS_LO +: 3];
  endfunction

  // Match one lane's output against what was expected for this cycle
  task automatic check_lane(input int lane);
    logic [RES_W-1:0] seen;
    logic [RES_W-1:0] wanted;
    longint key;
    bit valid;
    seen = output_word(lane);
    valid = seen[valid_bit(lane)];
    key = longint'(tick) * LANES + longint'(lane);
    if (exact.exists(key)) begin
      wanted = exact[key];
      exact.delete(key);
      words_checked++;
      if (seen !== wanted) begin
        fail($sformatf("%s is %09h, expected %09h", lane_name(lane), seen, wanted));
      end
      return;
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("%s has an unknown valid bit", lane_name(lane)));
      return;
    end
    if (!valid) begin
      return;
    end
    foreach (free_words[index]) begin
      if (int'(free_words[index].lane) == lane
          && (lane < RESULT_LANE || hops_of(free_words[index].word) == hops_of(seen))) begin
        wanted = free_words[index].word;
        free_words.delete(index);
        words_checked++;
        if (seen !== wanted) begin
          fail($sformatf("%s is %09h, expected %09h", lane_name(lane), seen, wanted));
        end
        return;
      end
    end
    fail($sformatf("%s sends %09h, which was not expected", lane_name(lane), seen));
  endtask

  task automatic check_outputs();
    if (watching) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check_lane(lane);
      end
    end
    if (watching_ctl && ctl_error !== 2'b00) begin
      fail($sformatf("ctl_error is %b", ctl_error));
    end
    if (next_swap_check && ctl_drained !== 1'b1) begin
      fail("ctl_drained is low at a swap after the tile went idle");
    end
  endtask

  task automatic report_missing();
    foreach (free_words[index]) begin
      fail($sformatf("%s never sent %09h", lane_name(int'(free_words[index].lane)),
                     free_words[index].word));
    end
    free_words.delete();
  endtask

  // Idle words keep valid low and random payload bits
  task automatic drive_cycle(input bit use_settings);
    logic [LINK_W-1:0]  link [LINK_LANES];
    logic [CHAIN_W-1:0] chain [2];
    logic [RES_W-1:0]   result [2];
    bit garbage;
    garbage = use_settings && next_garbage;
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      link[lane] = LINK_W'({$urandom, $urandom});
      if (!garbage) link[lane][LINK_VALID] = 1'b0;
      if (use_settings && next_link[lane][LINK_VALID]) link[lane] = next_link[lane];
    end
    for (int row = 0; row < 2; row++) begin
      chain[row] = CHAIN_W'($urandom);
      result[row] = RES_W'({$urandom, $urandom});
      if (!garbage) begin
        chain[row][CHAIN_VALID] = 1'b0;
        result[row][RES_VALID] = 1'b0;
      end
      if (use_settings && next_chain[row][CHAIN_VALID]) chain[row] = next_chain[row];
      if (use_settings && next_res[row][RES_VALID]) result[row] = next_res[row];
    end
    link_w_in = {link[1], link[0]};
    link_e_in = {link[3], link[2]};
    link_n_in = {link[5], link[4]};
    link_s_in = {link[7], link[6]};
    chain_in = {chain[1], chain[0]};
    res_in = {result[1], result[0]};
    rst = use_settings && next_rst;
    if (use_settings && next_swap) begin
      ctl_swap = 1'b1;
      ctl_slot = next_slot;
      ctl_active = next_active;
    end else begin
      ctl_swap = garbage ? 1'($urandom) : 1'b0;
      ctl_slot = SLOT_BITS'($urandom % NUM_CONTEXTS);
      ctl_active = 1'($urandom);
    end
  endtask

  task automatic clear_settings();
    for (int lane = 0; lane < LINK_LANES; lane++) next_link[lane] = '0;
    for (int row = 0; row < 2; row++) begin
      next_chain[row] = '0;
      next_res[row] = '0;
    end
    next_rst = 1'b0;
    next_swap = 1'b0;
    next_slot = '0;
    next_active = 1'b0;
    next_garbage = 1'b0;
    next_swap_check = 1'b0;
  endtask

  task automatic cycles(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      check_outputs();
      drive_cycle(index == 0);
      next_swap_check = 1'b0;
      watching_ctl = watching;
      tick++;
    end
    clear_settings();
  endtask

  int    file;
  int    number;
  int    fields;
  int    lane;
  int    row;
  int    count;
  int    total;
  int    at;
  int    seed;
  string line;
  string kind;
  logic [63:0] value;
  bit    finished = 1'b0;

  initial begin
    if (!$value$plusargs("script=%s", path)) begin
      $fatal(1, "no +script given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    clear_settings();
    drive_cycle(1'b0);
    rst = 1'b0;

    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      if (finished) begin
        $fatal(1, "%s:%0d: line after the end", path, number);
      end
      fields = $sscanf(line, "%s", kind);
      case (kind)
        "T": begin
          fields = $sscanf(line, "%s %d", kind, count);
          cycles(fields == 2 ? count : 1);
        end
        "R": next_rst = 1'b1;
        "G": next_garbage = 1'b1;
        "W": watching = 1'b1;
        "K": begin
          checkpoints++;
          report_missing();
        end
        "L": begin
          fields = $sscanf(line, "%s %d %h", kind, lane, value);
          if (fields != 3 || lane < 0 || lane >= LINK_LANES) $fatal(1, "%s:%0d: bad line", path, number);
          next_link[lane] = LINK_W'(value);
        end
        "C": begin
          fields = $sscanf(line, "%s %d %h", kind, row, value);
          if (fields != 3 || row < 0 || row > 1) $fatal(1, "%s:%0d: bad line", path, number);
          next_chain[row] = CHAIN_W'(value);
        end
        "Q": begin
          fields = $sscanf(line, "%s %d %h", kind, row, value);
          if (fields != 3 || row < 0 || row > 1) $fatal(1, "%s:%0d: bad line", path, number);
          next_res[row] = RES_W'(value);
        end
        "S": begin
          fields = $sscanf(line, "%s %d %d", kind, count, at);
          if (fields != 3) $fatal(1, "%s:%0d: bad line", path, number);
          next_swap = 1'b1;
          next_slot = SLOT_BITS'(count);
          next_active = at != 0;
          next_swap_check = 1'b1;
        end
        "E": begin
          fields = $sscanf(line, "%s %d %d %h", kind, lane, at, value);
          if (fields != 4 || lane < 0 || lane >= LANES || at <= tick) begin
            $fatal(1, "%s:%0d: bad line", path, number);
          end
          exact[longint'(at) * LANES + longint'(lane)] = RES_W'(value);
          expectations++;
        end
        "A": begin
          fields = $sscanf(line, "%s %d %h", kind, lane, value);
          if (fields != 3 || lane < 0 || lane >= LANES) $fatal(1, "%s:%0d: bad line", path, number);
          free_words.push_back('{lane: 4'(lane), word: RES_W'(value)});
          expectations++;
        end
        "X": begin
          fields = $sscanf(line, "%s %d", kind, total);
          if (fields != 2 || total != expectations) begin
            $fatal(1, "%s:%0d: %0d expected words read, the end line says otherwise", path, number, expectations);
          end
          finished = 1'b1;
        end
        default: $fatal(1, "%s:%0d: unknown line: %s", path, number, line);
      endcase
    end
    $fclose(file);

    if (!finished) begin
      $fatal(1, "%s ends without its end line", path);
    end
    cycles(4);
    report_missing();
    foreach (exact[key]) begin
      fail($sformatf("%s never sent %09h at cycle %0d", lane_name(int'(key % longint'(LANES))),
                     exact[key], key / longint'(LANES)));
    end
    if (words_checked == 0 || checkpoints == 0) begin
      $fatal(1, "nothing was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, %0d words checked in %0d cycles", errors, words_checked, tick);
    end
    $display("PASS: %0d words checked in %0d cycles", words_checked, tick);
    $finish;
  end

endmodule
