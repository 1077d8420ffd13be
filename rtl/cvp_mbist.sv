module cvp_mbist
  import cvp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [MACROS-1:0] macro_fail,
  output bist_ctrl_t        bist,
  output logic              tables_busy,
  output logic              tables_ready,
  output logic              bist_running,
  output logic              done,
  output logic [MACROS-1:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH
  } mode_t;

  localparam int LAST_ELEMENT = 5;
  localparam int FINISH_STAGES = 3;

  // start edge from the tap
  logic start_synced;
  logic start_previous;
  logic start_edge;

  cvp_sync start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start),
    .q    (start_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
    end else begin
      start_previous <= start_synced;
    end
  end

  assign start_edge = start_synced & !start_previous;

  // march c- sequence state
  mode_t                mode;
  logic [2:0]           element;
  logic                 second_op;
  logic [INDEX_W-1:0]   addr;
  logic                 element_down;
  logic                 element_single;
  logic                 read_background;
  logic                 op_read;
  logic                 op_data;
  logic                 addr_last;
  logic                 element_last_op;

  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_single = element == 3'd0 || element == 3'd5;
  assign read_background = element == 3'd2 || element == 3'd4;
  assign op_read = element != 3'd0 && !second_op;
  assign op_data = op_read ? read_background : (element == 3'd0 ? 1'b0 : !read_background);
  assign addr_last = element_down ? addr == '0 : addr == '1;
  assign element_last_op = addr_last && (element_single || second_op);

  // the last compare reaches the wrapper flags two edges after the last read is issued. done rises one edge after the
  // flags are taken, to keep them ahead of it across the crossing into tck
  logic [FINISH_STAGES-1:0] finish;
  logic                     march_last;

  assign march_last = mode == MARCH && element == 3'(LAST_ELEMENT) && element_last_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= '0;
    end else if (start_edge) begin
      finish <= '0;
    end else begin
      finish <= {finish[FINISH_STAGES-2:0], march_last};
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= CLEAR;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
      bist <= '{active: 1'b0, write: 1'b0, read: 1'b0, addr: '0, data: 1'b0, clear_fail: 1'b1};
    end else if (start_edge) begin
      mode <= MARCH;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
      bist <= '{active: 1'b1, write: 1'b0, read: 1'b0, addr: '0, data: 1'b0, clear_fail: 1'b1};
    end else begin
      unique case (mode)
        CLEAR: begin
          bist <= '{active: 1'b1, write: 1'b1, read: 1'b0, addr: addr, data: 1'b0, clear_fail: 1'b0};
          addr <= addr + 1'b1;
          if (addr == '1) begin
            mode <= IDLE;
          end
        end

        MARCH: begin
          bist <= '{active: 1'b1, write: !op_read, read: op_read, addr: addr, data: op_data, clear_fail: 1'b0};
          if (element_single) begin
            second_op <= 1'b0;
          end else begin
            second_op <= !second_op;
          end
          if (element_last_op) begin
            element <= element + 1'b1;
            addr <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
            if (element == 3'(LAST_ELEMENT)) begin
              mode <= CLEAR;
            end
          end else if (element_single || second_op) begin
            addr <= element_down ? addr - 1'b1 : addr + 1'b1;
          end
        end

        default: begin
          bist <= '{active: 1'b0, write: 1'b0, read: 1'b0, addr: '0, data: 1'b0, clear_fail: 1'b0};
        end
      endcase
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_busy <= 1'b1;
      tables_ready <= 1'b0;
      bist_running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start_edge) begin
      tables_busy <= 1'b1;
      tables_ready <= 1'b0;
      bist_running <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      tables_busy <= mode != IDLE;
      tables_ready <= mode == IDLE;
      if (finish[FINISH_STAGES-2]) begin
        fail <= macro_fail;
      end
      if (finish[FINISH_STAGES-1]) begin
        bist_running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
