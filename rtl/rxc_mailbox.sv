// One-entry mailbox from the configuration decoder to host_clk. The core side
// holds the access in flops and flips the request toggle once its data is
// complete (for a lane read, when the lane has answered). The host side
// copies the access after the toggle has crossed, executes it, and flips the
// acknowledge toggle when the write is done or the response has been sent.
// In a host reset every request is acknowledged without being executed.
module rxc_mailbox (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_clear,
  input  logic        core_ready,
  input  logic        host_reset_seen_n,
  input  logic        scan_en,
  output logic        busy,
  input  logic        accept,
  input  logic        accept_wait_lane,
  input  logic        accept_write,
  input  logic        accept_host,
  input  logic [31:0] accept_address,
  input  logic [31:0] accept_value,
  input  logic [41:0] accept_line,
  input  logic        lane_response_valid,
  input  logic [31:0] lane_response_data,

  input  logic        host_clk,
  input  logic        host_reset_n,
  input  logic        host_clear,
  input  logic        host_ready,
  output logic        register_write,
  output logic [9:0]  register_index,
  output logic [31:0] register_data,
  input  logic [31:0] register_read_data,
  output logic        response_pending,
  output logic [41:0] response_line,
  output logic [31:0] response_address,
  output logic [31:0] response_value,
  input  logic        response_grant
);

  // core side
  logic        request;
  logic        acknowledge_seen;
  logic        lane_wait;
  logic        lane_cancel;
  logic        lane_done;
  logic        access_clk;
  logic        value_load;
  logic        value_clk;
  logic        mail_write;
  logic        mail_host;
  logic [31:0] mail_address;
  logic [31:0] mail_value;
  logic [41:0] mail_line;

  // host side
  logic        request_seen;
  logic        taken;
  logic        acknowledge;
  logic        take;
  logic        execute;
  logic        copy_clk;
  logic        response_load;
  logic        response_clk;
  logic        copy_write;
  logic        copy_host;
  logic [31:0] copy_address;
  logic [31:0] copy_value;
  logic [41:0] copy_line;

  rxc_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  rxc_sync u_request_sync (
    .clk (host_clk),
    .d   (request),
    .q   (request_seen)
  );

  // core side
  assign busy = !core_ready || !host_reset_seen_n || lane_wait || (request != acknowledge_seen);
  assign lane_done = lane_wait && lane_response_valid;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request <= 1'b0;
    end else if (core_reset_n && ((accept && !accept_wait_lane) || (lane_done && !lane_cancel))) begin
      request <= !request;
    end
  end

  // A host reset seen while a lane read is out discards its response.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_wait <= 1'b0;
      lane_cancel <= 1'b0;
    end else if (accept) begin
      lane_wait <= accept_wait_lane;
      lane_cancel <= 1'b0;
    end else if (lane_done) begin
      lane_wait <= 1'b0;
    end else if (lane_wait && !host_reset_seen_n) begin
      lane_cancel <= 1'b1;
    end
  end

  rxc_clock_gate u_access_gate (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    mail_write <= accept_write;
    mail_host <= accept_host;
    mail_address <= accept_address;
    mail_line <= accept_line;
  end

  assign value_load = accept || lane_done;

  rxc_clock_gate u_value_gate (
    .clk       (core_clk),
    .enable    (value_load),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    mail_value <= accept ? accept_value : lane_response_data;
  end

  // Host side toggles, crossing state that only the joint clear resets.
  assign take = host_ready && host_reset_n && (request_seen != taken);

  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!host_reset_n) begin
      taken <= request_seen;
      acknowledge <= request_seen;
    end else begin
      if (take) begin
        taken <= request_seen;
      end
      if ((execute && copy_write) || response_grant) begin
        acknowledge <= taken;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n || host_clear) begin
      execute <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      execute <= take;
      if (execute && !copy_write) begin
        response_pending <= 1'b1;
      end else if (response_grant) begin
        response_pending <= 1'b0;
      end
    end
  end

  // copy of the held access
  rxc_clock_gate u_copy_gate (
    .clk       (host_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_write <= mail_write;
    copy_host <= mail_host;
    copy_address <= mail_address;
    copy_value <= mail_value;
    copy_line <= mail_line;
  end

  assign register_write = execute && copy_write;
  assign register_index = copy_address[11:2];
  assign register_data = copy_value;

  // read response, with a host register sampled when it executes
  assign response_load = execute && !copy_write;

  rxc_clock_gate u_response_gate (
    .clk       (host_clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_value <= copy_host ? register_read_data : copy_value;
  end

  assign response_line = copy_line;
  assign response_address = copy_address;

endmodule
