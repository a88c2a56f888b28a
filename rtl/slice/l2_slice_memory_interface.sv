// Memory interface of the slice
//
// Every input from the controller is registered at the pin before it is used. Fills
// and write-back acknowledgements are matched to their line buffers, and read
// requests and write-backs leave under the controller's credits, a write-back as two
// beats taken from its buffer.

module l2_slice_memory_interface
  import l2_pkg::*;
  import l2_slice_pkg::*;
#(
  parameter int LINE_BUFFERS = 2,
  parameter type index_t = logic
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mem_rd_credit,
  input  logic                    mem_fill_valid,
  input  logic [2:0]              mem_fill_id,
  input  logic                    mem_fill_beat,
  input  logic [255:0]            mem_fill_data,
  input  logic                    mem_wb_credit,
  input  logic                    mem_wb_ack,
  input  logic [2:0]              mem_wb_ack_id,
  input  buffer_state_t           buffer_state [LINE_BUFFERS],
  input  logic [30:0]             buffer_line [LINE_BUFFERS],
  input  logic [7:0]              poison_effective [LINE_BUFFERS],
  input  logic [511:0]            buffer_data [LINE_BUFFERS],
  input  logic [LINE_BUFFERS-1:0] read_sent,
  input  logic [1:0]              fill_beats [LINE_BUFFERS],
  output logic                    mem_rd_valid,
  output logic [2:0]              mem_rd_id,
  output logic [30:0]             mem_rd_line,
  output logic                    mem_wb_valid,
  output logic [2:0]              mem_wb_id,
  output logic                    mem_wb_beat,
  output logic [30:0]             mem_wb_line,
  output logic [255:0]            mem_wb_data,
  output logic [3:0]              mem_wb_poison,
  output logic                    fill_beat,
  output logic [255:0]            fill_data,
  output index_t                  fill_index,
  output index_t                  ack_index,
  output logic                    fill_accept,
  output logic                    fill_drop,
  output logic                    ack_accept,
  output logic                    read_send,
  output index_t                  read_index,
  output logic                    wb_active,
  output index_t                  wb_index
);

  // ---------------------------------------------------------------------------
  // memory side

  // inputs registered at the pins
  logic         fill_valid;
  logic [2:0]   fill_id;
  logic         wb_ack;
  logic [2:0]   wb_ack_id;
  logic         rd_credit;
  logic         wb_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      wb_ack     <= 1'b0;
      rd_credit  <= 1'b0;
      wb_credit  <= 1'b0;
    end
    else begin
      fill_valid <= mem_fill_valid;
      wb_ack     <= mem_wb_ack;
      rd_credit  <= mem_rd_credit;
      wb_credit  <= mem_wb_credit;
    end
  end

  always_ff @(posedge clk) begin
    fill_id   <= mem_fill_id;
    fill_beat <= mem_fill_beat;
    fill_data <= mem_fill_data;
    wb_ack_id <= mem_wb_ack_id;
  end

  logic [4:0] read_credits;
  logic [4:0] wb_credits;
  logic       wb_start;
  index_t     wb_pick;

  assign fill_index  = index_t'(fill_id);
  assign ack_index   = index_t'(wb_ack_id);
  assign fill_accept = fill_valid && 32'(fill_id) < LINE_BUFFERS
                       && buffer_state[fill_index] == LB_FETCH && read_sent[fill_index]
                       && !fill_beats[fill_index][fill_beat];
  assign fill_drop   = fill_valid && !fill_accept;
  assign ack_accept  = wb_ack && 32'(wb_ack_id) < LINE_BUFFERS
                       && buffer_state[ack_index] == LB_WB_ACK;

  always_comb begin
    read_send  = 1'b0;
    read_index = '0;
    wb_start   = 1'b0;
    wb_pick    = '0;
    for (int b = LINE_BUFFERS - 1; b >= 0; b--) begin
      if (buffer_state[b] == LB_FETCH && !read_sent[b] && read_credits != '0) begin
        read_send  = 1'b1;
        read_index = index_t'(b);
      end
      if (buffer_state[b] == LB_WB_SEND && !wb_active && wb_credits != '0) begin
        wb_start = 1'b1;
        wb_pick  = index_t'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits  <= '0;
      wb_credits    <= '0;
      mem_rd_valid  <= 1'b0;
      mem_wb_valid  <= 1'b0;
      wb_active     <= 1'b0;
    end
    else begin
      read_credits <= read_credits + 5'(rd_credit) - 5'(read_send);
      wb_credits   <= wb_credits + 5'(wb_credit) - 5'(wb_start);
      mem_rd_valid <= read_send;
      mem_wb_valid <= wb_start || wb_active;
      wb_active    <= wb_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_send) begin
      mem_rd_id   <= 3'(read_index);
      mem_rd_line <= buffer_line[read_index];
    end
    if (wb_start) begin
      wb_index      <= wb_pick;
      mem_wb_id     <= 3'(wb_pick);
      mem_wb_beat   <= 1'b0;
      mem_wb_line   <= buffer_line[wb_pick];
      mem_wb_data   <= buffer_data[wb_pick][255:0];
      mem_wb_poison <= poison_effective[wb_pick][3:0];
    end
    else if (wb_active) begin
      mem_wb_beat   <= 1'b1;
      mem_wb_data   <= buffer_data[wb_index][511:256];
      mem_wb_poison <= poison_effective[wb_index][7:4];
    end
  end

endmodule
