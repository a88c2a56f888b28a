// March C- engine of one slice
//
// A start pulse runs the six March C- elements over the data and check rows
// of one 8-set range (32 rows) or, with full set, over all 256 rows. Each
// operation is offered on op_* and moves on when the pipeline grants it. After
// the last March operation the engine offers one reinitialization write a set,
// then waits for the results of its reads and pulses done with the failing ways.

module l2_march
  import l2_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       full,
  input  logic [2:0] range,
  input  logic       op_grant,
  input  logic       res_valid,
  input  logic [7:0] res_fail,
  output logic       busy,
  output logic       op_valid,
  output logic       op_write,
  output logic       op_value,
  output logic [7:0] op_row,
  output logic       op_tagstate,
  output logic       op_reinit,
  output logic       done,
  output logic [7:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    REINIT,
    FINISH
  } phase_t;

  // Elements in order: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  phase_t     phase;
  logic [2:0] element;
  logic       second;
  logic [7:0] row;
  logic       full_run;
  logic [2:0] range_run;
  logic [4:0] outstanding;

  logic [7:0] first_row;
  logic [7:0] last_row;
  logic       single_op;
  logic       downward;
  logic       element_end;
  logic       reinit_end;
  logic       taken;
  logic       read_taken;

  // row bounds of the run
  assign first_row = full_run ? 8'd0 : {range_run, 5'b00000};
  assign last_row  = full_run ? 8'd255 : {range_run, 5'b11111};

  // current operation
  assign single_op   = element == 3'd0 || element == LAST_ELEMENT;
  assign downward    = element == 3'd3 || element == 3'd4;
  assign element_end = downward ? row == first_row : row == last_row;
  assign reinit_end  = row[7:2] == last_row[7:2];

  // Elements 1 to 4 read ~element[0] and then write element[0].
  always_comb begin
    op_write = 1'b0;
    op_value = 1'b0;
    if (phase == REINIT) begin
      op_write = 1'b1;
    end
    else if (element == 3'd0) begin
      op_write = 1'b1;
    end
    else if (element != LAST_ELEMENT) begin
      op_write = second;
      op_value = second ? element[0] : ~element[0];
    end
  end

  assign busy        = phase != IDLE;
  assign op_valid    = phase == MARCH || phase == REINIT;
  assign op_row      = row;
  assign op_reinit   = phase == REINIT;
  assign op_tagstate = row[1:0] == 2'b00;

  assign taken      = op_valid & op_grant;
  assign read_taken = taken & ~op_write;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= IDLE;
      element   <= '0;
      second    <= 1'b0;
      row       <= '0;
      full_run  <= 1'b0;
      range_run <= '0;
    end
    else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase     <= MARCH;
            element   <= '0;
            second    <= 1'b0;
            row       <= full ? 8'd0 : {range, 5'b00000};
            full_run  <= full;
            range_run <= range;
          end
        end

        MARCH: begin
          if (taken) begin
            if (!single_op && !second) begin
              second <= 1'b1;
            end
            else begin
              second <= 1'b0;
              if (!element_end) begin
                row <= downward ? row - 8'd1 : row + 8'd1;
              end
              else if (element == LAST_ELEMENT) begin
                phase <= REINIT;
                row   <= first_row;
              end
              else begin
                element <= element + 3'd1;
                row     <= (element == 3'd2 || element == 3'd3) ? last_row : first_row;
              end
            end
          end
        end

        REINIT: begin
          if (taken) begin
            if (reinit_end) begin
              phase <= FINISH;
            end
            else begin
              row <= row + 8'd4;
            end
          end
        end

        FINISH: begin
          if (outstanding == '0) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Reads in flight. The pipeline holds far fewer than 32, so the counter
  // never wraps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end
    else if (read_taken && !res_valid) begin
      outstanding <= outstanding + 5'd1;
    end
    else if (res_valid && !read_taken) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end
    else begin
      done <= phase == FINISH && outstanding == '0;
      if (phase == IDLE && start) begin
        fail <= '0;
      end
      else if (res_valid) begin
        fail <= fail | res_fail;
      end
    end
  end

endmodule
