module hvr_reg_bridge (
  input  logic        hclk,
  // hresetn through its register
  input  logic        fabric_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        response,
  output logic [31:0] response_data,
  output logic        core_in_reset,
  output logic        bus_reset,
  output logic        bus_request,
  output logic [11:2] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_data,
  input  logic        bus_response,
  input  logic [31:0] bus_response_data,
  input  logic        commit_running,
  input  logic [2:0]  commit_context,
  input  logic [7:0]  read_window
);

  localparam logic [9:0] COMMIT_ADDRESS = 10'h001;

  logic fabric_half_reset;
  logic fabric_reset_flag;
  logic fabric_reset_echo;
  logic core_reset_fabric;
  logic core_reset_seen;
  logic request_toggle;
  logic acknowledge_fabric;
  logic outstanding;
  logic confirming;
  logic accept;
  logic payload_clk;
  logic [11:2] payload_address;
  logic payload_write;
  logic [31:0] payload_data;

  logic core_half_reset;
  logic core_reset_flag;
  logic core_reset_echo;
  logic fabric_reset_core;
  logic fabric_reset_seen;
  logic request_core;
  logic acknowledge_toggle;
  logic busy;
  logic held;
  logic response_clk;

  // synchronizers
  hvr_sync core_reset_sync (
    .clk(hclk),
    .data_in(core_reset_flag),
    .data_out(core_reset_fabric)
  );

  hvr_sync fabric_echo_sync (
    .clk(hclk),
    .data_in(fabric_reset_seen),
    .data_out(fabric_reset_echo)
  );

  hvr_sync acknowledge_sync (
    .clk(hclk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_fabric)
  );

  hvr_sync fabric_reset_sync (
    .clk(clk),
    .data_in(fabric_reset_flag),
    .data_out(fabric_reset_core)
  );

  hvr_sync core_echo_sync (
    .clk(clk),
    .data_in(core_reset_seen),
    .data_out(core_reset_echo)
  );

  hvr_sync request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_core)
  );

  // fabric reset handshake
  // Each flag is released on the echo of its copy in the other domain. An echo of the previous
  // reset can still be high when a new one starts, so the toggles are cleared and the flags released
  // only after the reset ends, and each reset must outlast that echo's fall.
  assign fabric_half_reset = fabric_reset | fabric_reset_flag | core_reset_fabric;
  assign core_in_reset = core_reset_fabric;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      fabric_reset_flag <= 1'b1;
    end else if (fabric_reset_echo & ~request_toggle) begin
      fabric_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    core_reset_seen <= core_reset_fabric;
  end

  // fabric half
  // The payload loads at the edge that ends the access's first data-phase cycle. hresetn can have fallen
  // before that edge, and the master in reset then drives other data, which only the reset register's
  // sample at that edge shows. A read toggles its request at once; a write toggles it one edge later, and
  // only if that sample was high, since fabric_half_reset, which holds the registered reset, clears
  // confirming first. The slave's context check on hwdata only lets a write reach this half, so it is
  // confirmed here too.
  assign accept = request & ~outstanding & ~fabric_half_reset;
  assign response = outstanding & ~confirming & (acknowledge_fabric == request_toggle);

  // the toggle is cleared only once the core half is known to ignore it
  always_ff @(posedge hclk) begin
    if (fabric_half_reset) begin
      outstanding <= 1'b0;
      confirming <= 1'b0;
      if (core_reset_fabric | (fabric_reset_flag & fabric_reset_echo & ~fabric_reset)) begin
        request_toggle <= 1'b0;
      end
    end else if (accept) begin
      outstanding <= 1'b1;
      confirming <= request_write;
      if (~request_write) begin
        request_toggle <= ~request_toggle;
      end
    end else if (confirming) begin
      confirming <= 1'b0;
      request_toggle <= ~request_toggle;
    end else if (response) begin
      outstanding <= 1'b0;
    end
  end

  hvr_clock_gate payload_gate (
    .clk(hclk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_address <= request_address;
    payload_write <= request_write;
    payload_data <= request_data;
  end

  // core reset handshake
  assign core_half_reset = core_reset | core_reset_flag | fabric_reset_core;
  assign bus_reset = core_half_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_echo & ~acknowledge_toggle) begin
      core_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    fabric_reset_seen <= fabric_reset_core;
  end

  // core half
  // writes wait for the end of a commit, staging reads only for the cycle of the tile's strobe
  assign held = (commit_running & payload_write & ((payload_address == COMMIT_ADDRESS) | (payload_address[11] & (payload_address[7:5] == commit_context))))
    | (~payload_write & payload_address[11] & read_window[payload_address[10:8]]);
  assign bus_request = (request_core != acknowledge_toggle) & ~busy & ~held & ~core_half_reset;
  assign bus_address = payload_address;
  assign bus_write = payload_write;
  assign bus_data = payload_data;

  always_ff @(posedge clk) begin
    if (core_half_reset) begin
      busy <= 1'b0;
      if (fabric_reset_core | (core_reset_flag & core_reset_echo & ~core_reset)) begin
        acknowledge_toggle <= 1'b0;
      end
    end else if (bus_request) begin
      busy <= 1'b1;
    end else if (bus_response) begin
      busy <= 1'b0;
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  hvr_clock_gate response_gate (
    .clk(clk),
    .enable(bus_response & ~core_half_reset),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= bus_response_data;
  end

endmodule
