// Configuration decoder and core registers. Packets leave the holding
// buffers' configuration queues one per cycle in round-robin order between
// lanes into the packet register and are decoded there. The round robin
// reads each queue's count from the buffer's flop, less a grant of the last
// cycle that the count does not show yet, and its grant is registered: in
// the next cycle the grant selects the queue's head into the packet register
// and pops it. So nothing crosses between a buffer above its lane and the
// decoder at the center twice in one cycle. Core registers are written in place, lane
// registers over each lane's register bus, and host register accesses and
// every read go to the mailbox, which drops them while it is busy.
module rxc_config
  import rxc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  config_count [4],
  output logic [3:0]  config_grant,
  input  logic [80:0] config_packet [4],

  output logic [3:0]  cfg_valid,
  output logic [3:0]  cfg_write,
  output logic [11:0] cfg_addr [4],
  output logic [31:0] cfg_wdata [4],
  input  logic [3:0]  cfg_rvalid,
  input  logic [31:0] cfg_rdata [4],

  input  logic        mailbox_busy,
  output logic        mailbox_accept,
  output logic        mailbox_wait_lane,
  output logic        mailbox_write,
  output logic        mailbox_host,
  output logic [31:0] mailbox_address,
  output logic [31:0] mailbox_value,
  output logic [41:0] mailbox_line,
  output logic        lane_response_valid,
  output logic [31:0] lane_response_data,

  input  logic [3:0]  drop_event,
  input  logic [3:0]  lane_error,
  input  logic [3:0]  mismatch,
  input  logic [2:0]  mismatch_count,
  input  logic [3:0]  batch_event,
  input  logic        loss_event,
  input  logic [3:0]  discard_event,

  output logic [3:0]  irq_status,
  output logic [3:0]  irq_enable,
  output logic [11:0] error_cause,
  output logic [11:0] error_enable
);

  logic [3:0]  config_request;
  logic [3:0]  grant;
  logic        packet_valid;
  logic [80:0] packet;
  logic [80:0] granted_packet;
  logic        packet_read;
  logic [31:0] address;
  logic [31:0] write_data;
  logic [9:0]  register_index;
  logic        mapped;
  logic        core_hit;
  logic        host_hit;
  logic [3:0]  lane_hit;
  logic        needs_mailbox;
  logic        mailbox_drop;
  logic        core_write;
  logic [31:0] core_read_value;
  logic [31:0] lane_read_data;
  logic [31:0] drop_mismatch;
  logic [31:0] drop_mailbox;
  logic [3:0]  discard_seen;
  logic [2:0]  discard_count;
  logic [31:0] drop_disabled;

  // packet register
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      config_request[k] = config_count[k] > {1'b0, config_grant[k]};
    end
  end

  rxc_arbiter #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (config_request),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_grant <= '0;
    end else begin
      config_grant <= grant;
    end
  end

  always_comb begin
    granted_packet = '0;
    for (int k = 0; k < LANES; k++) begin
      granted_packet = granted_packet | (config_packet[k] & {81{config_grant[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= config_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    packet <= granted_packet;
  end

  // Packet fields: bit 0 is kind[1] (a read), then header bits [41:10] and
  // beat bits [111:64].
  assign packet_read = packet[0];
  assign address = packet[32:1];
  assign write_data = packet[64:33];
  assign mailbox_line = packet[80:39];
  assign register_index = address[11:2];
  assign mapped = address[31:16] == 16'd0;
  assign core_hit = packet_valid && mapped && address[15:12] == BLOCK_CORE;
  assign host_hit = packet_valid && mapped && address[15:12] == BLOCK_HOST;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hit[k] = packet_valid && mapped && address[15:12] == BLOCK_LANE0 + 4'(k);
    end
  end

  // mailbox use
  assign needs_mailbox = packet_valid && (packet_read || host_hit);
  assign mailbox_accept = needs_mailbox && !mailbox_busy;
  assign mailbox_drop = needs_mailbox && mailbox_busy;
  assign mailbox_wait_lane = lane_hit != '0;
  assign mailbox_write = !packet_read;
  assign mailbox_host = host_hit;
  assign mailbox_address = address;
  assign mailbox_value = packet_read ? core_read_value : write_data;
  assign core_write = core_hit && !packet_read;

  always_comb begin
    core_read_value = '0;
    if (core_hit) begin
      case (register_index)
        10'h000: core_read_value = {ID_CODE, ID_REVISION, 8'(COLUMNS)};
        10'h001: core_read_value = 32'(irq_status);
        10'h002: core_read_value = 32'(irq_enable);
        10'h003: core_read_value = 32'(error_cause);
        10'h004: core_read_value = 32'(error_enable);
        10'h005: core_read_value = drop_mismatch;
        10'h006: core_read_value = drop_mailbox;
        10'h007: core_read_value = drop_disabled;
        default: core_read_value = '0;
      endcase
    end
  end

  // Lane register buses, placed by each lane. A lane read goes out only with
  // the mailbox taken for its response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= '0;
    end else begin
      cfg_valid <= lane_hit & {4{!packet_read || !mailbox_busy}};
      cfg_write <= {4{!packet_read}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      cfg_addr[k] <= address[11:0];
      cfg_wdata[k] <= write_data;
    end
  end

  // lane read response, at most one outstanding over all lanes
  always_comb begin
    lane_read_data = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_read_data = lane_read_data | (cfg_rdata[k] & {32{cfg_rvalid[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_response_valid <= 1'b0;
    end else begin
      lane_response_valid <= cfg_rvalid != '0;
    end
  end

  always_ff @(posedge clk) begin
    lane_response_data <= lane_read_data;
  end

  // Fragments discarded with the egress disabled, from flops in the
  // buffers above the lanes, land here before they are counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_seen <= '0;
    end else begin
      discard_seen <= discard_event;
    end
  end

  assign discard_count = 3'(discard_seen[0]) + 3'(discard_seen[1]) + 3'(discard_seen[2]) + 3'(discard_seen[3]);

  // Core registers. A hardware event in the cycle of a write-one-to-clear
  // leaves its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      error_cause <= '0;
      error_enable <= '0;
      drop_mismatch <= '0;
      drop_mailbox <= '0;
      drop_disabled <= '0;
    end else begin
      if (core_write && register_index == 10'h001) begin
        irq_status <= (irq_status & ~write_data[3:0]) | batch_event;
      end else begin
        irq_status <= irq_status | batch_event;
      end
      if (core_write && register_index == 10'h002) begin
        irq_enable <= write_data[3:0];
      end
      if (core_write && register_index == 10'h003) begin
        error_cause <= (error_cause & ~write_data[11:0]) | {discard_seen != '0, loss_event, mailbox_drop, mismatch != '0, lane_error, drop_event};
      end else begin
        error_cause <= error_cause | {discard_seen != '0, loss_event, mailbox_drop, mismatch != '0, lane_error, drop_event};
      end
      if (core_write && register_index == 10'h004) begin
        error_enable <= write_data[11:0];
      end
      drop_mismatch <= drop_mismatch + 32'(mismatch_count);
      drop_mailbox <= drop_mailbox + 32'(mailbox_drop);
      drop_disabled <= drop_disabled + 32'(discard_count);
    end
  end

endmodule
