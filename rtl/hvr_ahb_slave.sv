module hvr_ahb_slave
  import hvr_pkg::*;
(
  input  logic        hclk,
  // the pin, which forces the bus outputs only, and its registered copy, which resets the state and
  // forces the outputs one cycle longer
  input  logic        hresetn,
  input  logic        fabric_reset,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // sequential and nonsequential transfers are served alike, and the data goes to the bridge
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  input  logic        response,
  input  logic [31:0] response_data,
  input  logic        core_in_reset
);

  localparam logic [9:0] INFO_ADDRESS = 10'h000;
  localparam logic [9:0] COMMIT_ADDRESS = 10'h001;
  localparam logic [5:0] COUNTER_BLOCK = 6'h04;
  localparam logic [2:0] UNMAPPED_COUNTER = 3'd7;

  logic taken;
  logic is_info;
  logic is_commit;
  logic is_counter;
  logic is_stage;
  logic mapped;
  logic address_error;
  logic ready;
  logic error;
  logic pending;
  logic pending_commit;
  logic bad_context;
  logic clear;
  logic [31:0] read_data;

  assign taken = hsel & hready & htrans[1];

  // address decode
  assign is_info = haddr[11:2] == INFO_ADDRESS;
  assign is_commit = haddr[11:2] == COMMIT_ADDRESS;
  assign is_counter = (haddr[11:6] == COUNTER_BLOCK) & ((haddr[5:3] < 3'(TENANTS)) | (haddr[5:3] == UNMAPPED_COUNTER));
  assign is_stage = haddr[11] & (haddr[7:5] < 3'(TENANTS)) & (haddr[4:2] < 3'(WORDS));
  assign mapped = is_info | is_commit | is_counter | is_stage;
  assign address_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~mapped | (hwrite & is_info);

  // a commit names its context in the data phase
  assign bad_context = pending_commit & (hwdata[2:0] >= 3'(TENANTS));

  assign request = pending & ~bad_context;

  // The registered reset still stands at the first edge after hresetn rises, and the transfer sampled
  // there is served: a transfer taken wins over the reset. While hresetn is low the master drives IDLE,
  // so nothing is taken then.
  assign clear = fabric_reset & ~taken;

  always_ff @(posedge hclk) begin
    if (clear) begin
      ready <= 1'b1;
      error <= 1'b0;
      pending <= 1'b0;
      pending_commit <= 1'b0;
    end else if (taken) begin
      ready <= 1'b0;
      error <= address_error | core_in_reset;
      pending <= ~address_error & ~core_in_reset;
      pending_commit <= hwrite & is_commit;
    end else if (pending) begin
      if (core_in_reset | bad_context) begin
        error <= 1'b1;
        pending <= 1'b0;
      end else if (response) begin
        ready <= 1'b1;
        pending <= 1'b0;
      end
    end else begin
      ready <= 1'b1;
      if (ready) begin
        error <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (taken) begin
      request_address <= haddr[11:2];
      request_write <= hwrite;
    end
  end

  // A read's answer is loaded only while the registered reset is low: at the first edge after hresetn
  // rises a new transfer is taken, and a cut read's answer must not be loaded there.
  always_ff @(posedge hclk) begin
    if (~fabric_reset & pending & ~core_in_reset & response & ~request_write) begin
      read_data <= response_data;
    end else begin
      read_data <= '0;
    end
  end

  // high and idle in every cycle of the reset, and in the cycle after it, before the registered reset
  // has cleared the slave
  assign hreadyout = ready | ~hresetn | fabric_reset;
  assign hresp = error & hresetn & ~fabric_reset;
  assign hrdata = read_data & {32{hresetn & ~fabric_reset}};

endmodule
