// Memory test: March C- on both library SRAMs in lockstep, one operation a
// cycle, with all-zero and all-one backgrounds. Each read is compared in the
// next cycle and a miscompare sets that SRAM's fail bit. A start clears done
// and fail at once and is kept until the library is idle.
module cgra_mbist (
  input  logic        clk,
  input  logic        rst,

  // Start and result
  input  logic        start,
  input  logic        library_idle,
  output logic        hold,
  output logic        done,
  output logic [1:0]  fail,

  // SRAM side
  output logic        active,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_row,
  output logic        sram_background,
  input  logic [63:0] rdata0,
  input  logic [63:0] rdata1
);

  // Start request
  logic start_q;
  logic start_prev_q;
  logic pending_q;
  logic start_rise;
  logic launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      start_prev_q <= 1'b0;
    end else begin
      start_q <= start;
      start_prev_q <= start_q;
    end
  end

  assign start_rise = start_q & ~start_prev_q;
  assign launch = pending_q & library_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else if (start_rise) begin
      pending_q <= 1'b1;
    end else if (launch) begin
      pending_q <= 1'b0;
    end
  end

  assign hold = pending_q | active;

  // March elements
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0),
  // 5 up (r0)
  logic [2:0] element_q;
  logic [7:0] row_q;
  logic       second_q;
  logic       two_ops;
  logic       descending;
  logic       read_op;
  logic       background;
  logic       element_end;
  logic       last_op;

  assign two_ops = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_op = (element_q != 3'd0) & ~second_q;
  assign element_end = (descending ? (row_q == 8'd0) : (row_q == 8'd255)) & (second_q | ~two_ops);
  assign last_op = (element_q == 3'd5) & element_end;

  // Reads expect the background the previous element wrote
  always_comb begin
    case (element_q)
      3'd1: background = second_q;
      3'd2: background = ~second_q;
      3'd3: background = second_q;
      3'd4: background = ~second_q;
      default: background = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
    end else if (active && last_op) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      element_q <= 3'd0;
      row_q <= 8'd0;
      second_q <= 1'b0;
    end else if (active) begin
      if (two_ops && !second_q) begin
        second_q <= 1'b1;
      end else if (element_end) begin
        element_q <= element_q + 3'd1;
        row_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
        second_q <= 1'b0;
      end else begin
        row_q <= descending ? row_q - 8'd1 : row_q + 8'd1;
        second_q <= 1'b0;
      end
    end
  end

  assign sram_enable = active;
  assign sram_write = ~read_op;
  assign sram_row = row_q;
  assign sram_background = background;

  // Compare
  logic check_q;
  logic expect_q;
  logic finish_q;
  logic [1:0] miscompare;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      // A restart drops the last compare and the end of the test it cuts
      check_q <= active & read_op & ~launch;
      finish_q <= active & last_op & ~launch;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      expect_q <= background;
    end
  end

  assign miscompare[0] = expect_q ? ~&rdata0 : |rdata0;
  assign miscompare[1] = expect_q ? ~&rdata1 : |rdata1;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fail <= 2'b00;
    end else if (start_rise || launch) begin
      done <= 1'b0;
      fail <= 2'b00;
    end else begin
      if (check_q) begin
        fail <= fail | miscompare;
      end
      if (finish_q) begin
        done <= 1'b1;
      end
    end
  end

endmodule
