module cvp_reg_port
  import cvp_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] prob_zero,
  output logic [31:0] prob_stride,
  output logic        predict_enable,
  output logic [3:0]  accuracy_threshold,
  input  logic        tables_ready,
  input  logic        bist_running,
  input  logic [15:0] dropped_writes,
  input  logic [31:0] squash_count
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK
  } port_state_t;

  localparam logic [3:0] ADDR_PROB_ZERO = 4'd0;
  localparam logic [3:0] ADDR_PROB_STRIDE = 4'd1;
  localparam logic [3:0] ADDR_CONTROL = 4'd2;
  localparam logic [3:0] ADDR_STATUS = 4'd3;
  localparam logic [3:0] ADDR_SQUASHES = 4'd4;

  // request side on reg_clk
  port_state_t port_state;
  logic        core_req;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [31:0] held_wdata;
  logic        core_ack_synced;
  logic [31:0] core_rdata;
  logic        ack;
  logic [31:0] rdata;
  logic        core_req_synced;
  logic        core_ack;
  logic [31:0] status;
  logic        access;

  cvp_sync ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_ack),
    .q    (core_ack_synced)
  );

  // drop the core request once the acknowledge is seen, because a core reset after that would otherwise repeat the access
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= IDLE;
      core_req <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      unique case (port_state)
        IDLE: begin
          if (reg_req && !core_ack_synced) begin
            port_state <= WAIT;
            core_req <= 1'b1;
            held_write <= reg_write;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
          end
        end

        WAIT: begin
          if (core_ack_synced) begin
            port_state <= ACK;
            core_req <= 1'b0;
            ack <= 1'b1;
            rdata <= held_write ? '0 : core_rdata;
          end
        end

        ACK: begin
          if (!reg_req) begin
            port_state <= IDLE;
            ack <= 1'b0;
            rdata <= '0;
          end
        end

        default: begin
          port_state <= IDLE;
        end
      endcase
    end
  end

  assign reg_ack = ack & reg_rst_n;
  assign reg_rdata = rdata & {32{reg_rst_n}};

  // core side on clk
  cvp_sync req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_req),
    .q    (core_req_synced)
  );

  assign status = {dropped_writes, 14'b0, bist_running, tables_ready};

  assign access = core_req_synced & !core_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!core_req_synced) begin
      core_ack <= 1'b0;
    end
  end

  // kept out of the reset because a read hit by a core reset after its acknowledge must still return what it read
  always_ff @(posedge clk) begin
    if (rst_n && access) begin
      unique case (held_addr)
        ADDR_PROB_ZERO:   core_rdata <= prob_zero;
        ADDR_PROB_STRIDE: core_rdata <= prob_stride;
        ADDR_CONTROL:     core_rdata <= {24'b0, accuracy_threshold, 3'b0, predict_enable};
        ADDR_STATUS:      core_rdata <= status;
        ADDR_SQUASHES:    core_rdata <= squash_count;
        default:          core_rdata <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prob_zero <= 32'hAAAA_9874;
      prob_stride <= 32'hFFFF_FFFF;
      predict_enable <= 1'b1;
      accuracy_threshold <= 4'd8;
    end else if (access && held_write) begin
      unique case (held_addr)
        ADDR_PROB_ZERO:   prob_zero <= held_wdata;
        ADDR_PROB_STRIDE: prob_stride <= held_wdata;
        ADDR_CONTROL: begin
          predict_enable <= held_wdata[0];
          accuracy_threshold <= held_wdata[7:4];
        end
        default: ;
      endcase
    end
  end

endmodule
