// Egress arbiter and packer on host_clk, with the host registers. Every cycle
// one line is granted, round robin over the four lanes' line registers and
// the configuration response, while write credits are left and the egress
// is enabled. The line leaves on tx from flops. Quarters of a line register
// beyond the record's last data entry still hold an older line, so they are
// cleared in the packer; inside its last entry the record's bytes after the
// last byte are zero already.
module rxc_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_ready,

  input  logic [3:0]   line_ready,
  input  logic [41:0]  line_address [4],
  input  logic [5:0]   line_last [4],
  input  logic [511:0] line_data [4],
  output logic [3:0]   line_grant,

  input  logic         response_pending,
  input  logic [41:0]  response_line,
  input  logic [31:0]  response_address,
  input  logic [31:0]  response_value,
  output logic         response_grant,

  input  logic         register_write,
  input  logic [9:0]   register_index,
  // EGRESS_CONTROL has one field so far.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  register_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  register_read_data,
  output logic         egress_enable,

  output logic         tx_valid,
  output logic [47:6]  tx_addr,
  output logic [511:0] tx_data,
  output logic [63:0]  tx_be,
  input  logic         tx_credit
);

  logic         credit_in;
  logic [6:0]   credit_count;
  logic         send_allowed;
  logic [4:0]   request;
  logic [4:0]   grant;
  logic         granted;
  logic [41:0]  select_address;
  logic [5:0]   select_last;
  logic [511:0] select_data;
  logic [63:0]  select_be;
  logic [31:0]  egress_lines;

  // write credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_in <= tx_credit;
      credit_count <= credit_count + 7'(credit_in) - 7'(granted);
    end
  end

  // Round robin over the lanes and the response. A response goes out even
  // with the egress disabled, so that software can always read back and
  // enable it again. Nothing is granted in a host reset, not even in its
  // first cycle while the credit count still holds its old value, because
  // the reset keeps tx_valid low and the line would be lost.
  assign send_allowed = credit_count != 7'd0 && host_ready && rst_n;
  assign request = {response_pending, line_ready & {4{egress_enable}}} & {5{send_allowed}};

  rxc_arbiter #(
    .WIDTH (5)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  assign line_grant = grant[3:0];
  assign response_grant = grant[4];
  assign granted = grant != '0;

  // packer
  always_comb begin
    select_address = response_line & {42{response_grant}};
    select_last = 6'd7 & {6{response_grant}};
    select_data = {448'd0, response_address, response_value} & {512{response_grant}};
    for (int k = 0; k < 4; k++) begin
      select_address = select_address | (line_address[k] & {42{line_grant[k]}});
      select_last = select_last | (line_last[k] & {6{line_grant[k]}});
      for (int q = 0; q < 4; q++) begin
        select_data[128 * q +: 128] = select_data[128 * q +: 128] | (line_data[k][128 * q +: 128] & {128{line_grant[k] && 2'(q) <= line_last[k][5:4]}});
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      select_be[b] = 6'(b) <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    tx_addr <= select_address;
    tx_data <= select_data;
    tx_be <= select_be;
  end

  // host registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_enable <= 1'b1;
      egress_lines <= '0;
    end else begin
      if (register_write && register_index == 10'h000) begin
        egress_enable <= register_data[0];
      end
      egress_lines <= egress_lines + 32'(granted);
    end
  end

  always_comb begin
    case (register_index)
      10'h000: register_read_data = 32'(egress_enable);
      10'h001: register_read_data = egress_lines;
      default: register_read_data = '0;
    endcase
  end

endmodule
