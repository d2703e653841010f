// Port flag: set at once while its reset port is low, cleared STAGES edges after the port rises
module bgd_port_flag #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic closed
);

  // The kit's only flop with an asynchronous clear has just QN. Stages alternate between the set and the
  // reset pin, so each QN feeds the next D directly and the chain holds no inverter.
  if (STAGES == 1) begin : g_one
    DFFASRHQNx1_ASAP7_75t_L u_stage (
      .CLK    (clk),
      .D      (1'b1),
      .SETN   (1'b1),
      .RESETN (rst_n_async),
      .QN     (closed)
    );
  end else if (STAGES == 2) begin : g_two
    logic open_first;

    DFFASRHQNx1_ASAP7_75t_L u_first (
      .CLK    (clk),
      .D      (1'b0),
      .SETN   (rst_n_async),
      .RESETN (1'b1),
      .QN     (open_first)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
      .CLK    (clk),
      .D      (open_first),
      .SETN   (1'b1),
      .RESETN (rst_n_async),
      .QN     (closed)
    );
  end else begin : g_unsupported
    $error("bgd_port_flag has one or two stages");
  end

endmodule
