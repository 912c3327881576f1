// Register clock side of the register port handshake.
module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  // PINS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        command_request,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [31:0] command_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_running
);

  // SYNCHRONIZERS
  logic ack_synced;
  logic running_synced;

  sync_cell u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  sync_cell u_running_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (running_synced)
  );

  // HANDSHAKE
  // The port is idle while command_request and reg_ack are both 0.
  logic take;
  logic accept;

  assign take = reg_req & ~ack_synced & ~command_request & ~reg_ack;
  assign accept = command_request & ack_synced & running_synced;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        command_request <= 1'b1;
      end else if (accept) begin
        command_request <= 1'b0;
      end

      if (accept) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // COMMAND HOLDING REGISTERS
  // No reset, because a port reset must leave a command that the core may still be making. They
  // can load during a port reset, but a new command reaches them a reg_clk period after the reset
  // falls at the earliest, when the core has long finished any access it had seen.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      command_write <= reg_write;
      command_address <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (accept) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
