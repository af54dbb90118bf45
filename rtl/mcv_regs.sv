module mcv_regs
  import mcv_pkg::*;
#(
  parameter int CHECK_LANES = 8
) (
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                core_rst_n,

  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [11:0]         axil_awaddr,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  output logic [1:0]          axil_bresp,
  input  logic                axil_arvalid,
  output logic                axil_arready,
  input  logic [11:0]         axil_araddr,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,
  output logic                irq,

  output logic                check_en,
  input  logic                check_active,
  output logic                command_request,
  output logic [1:0]          command_kind,
  output logic                command_write,
  output logic [1:0]          command_table,
  output logic [9:0]          command_address,
  output logic [255:0]        command_wdata,
  output logic [2:0]          command_counter,
  output logic [5:0]          command_irq_mask,
  input  logic                command_ack,
  input  logic                command_error,
  input  logic [255:0]        command_rdata,
  input  logic                sequencer_idle,
  input  logic                table_waiting,
  input  logic [7:0][31:0]    counter_value,
  input  logic [5:0]          irq_status,
  input  logic                bist_running,
  input  logic                bist_status_done,
  input  logic [MEMORIES-1:0] bist_fail_bits
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_5601;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CAPABILITY = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h006;
  localparam logic [9:0] WORD_TABLE_SELECT = 10'h008;
  localparam logic [9:0] WORD_TABLE_ADDRESS = 10'h009;
  localparam logic [9:0] WORD_TABLE_COMMAND = 10'h00A;
  localparam logic [6:0] WORD_TABLE_DATA = 7'h02;
  localparam logic [6:0] WORD_COUNTER = 7'h04;

  localparam logic [31:0] CAPABILITY_VALUE = {11'b0, 5'(CONTEXTS), 3'b0, 5'(CREDITS), 4'b0, 4'(CHECK_LANES)};

  // transfer state
  logic        write_ready_q;
  logic        read_ready_q;
  logic        write_pending_q;
  logic        read_pending_q;
  logic        request_q;
  logic        ack_seen_q;
  logic        error_seen_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        slave_idle;
  logic        write_accept;
  logic        read_accept;

  // captured transfer
  logic [11:0] address_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  // registers
  logic             check_en_q;
  logic [5:0]       irq_enable_q;
  logic [1:0]       table_select_q;
  logic [9:0]       table_address_q;
  logic [7:0][31:0] table_data_q;
  logic [1:0]       command_kind_q;
  logic             irq_q;

  assign slave_idle = ~(write_ready_q | read_ready_q | write_pending_q | read_pending_q | request_q | bvalid_q | rvalid_q);

  // ready is masked by cfg_rst_n, so no transfer is taken on the edge that resets the slave.
  // core_rst_n acts only through the registered ready, since a path from it to the pins
  // cannot fit in one core period less the output delay.
  assign axil_awready = write_ready_q & cfg_rst_n;
  assign axil_wready = axil_awready;
  assign axil_arready = read_ready_q & cfg_rst_n;
  assign write_accept = axil_awready & axil_awvalid & axil_wvalid;
  assign read_accept = axil_arready & axil_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (write_ready_q) begin
      address_q <= axil_awaddr;
      wdata_q <= axil_wdata;
      wstrb_q <= axil_wstrb;
    end else if (read_ready_q) begin
      address_q <= axil_araddr;
    end
  end

  // address decode
  logic [9:0] word;
  logic       aligned;
  logic       hit_control;
  logic       hit_irq_status;
  logic       hit_irq_enable;
  logic       hit_table_select;
  logic       hit_table_address;
  logic       hit_table_command;
  logic       hit_table_data;
  logic       hit_counter;
  logic       hit_read_only;
  logic       table_unknown;
  logic       table_beyond;
  logic       command_bad;
  logic       write_error;
  logic       core_command;
  logic       write_local;
  logic       table_read;

  assign word = address_q[11:2];
  assign aligned = (address_q[1:0] == 2'b00);
  assign hit_control = aligned & (word == WORD_CONTROL);
  assign hit_irq_status = aligned & (word == WORD_IRQ_STATUS);
  assign hit_irq_enable = aligned & (word == WORD_IRQ_ENABLE);
  assign hit_table_select = aligned & (word == WORD_TABLE_SELECT);
  assign hit_table_address = aligned & (word == WORD_TABLE_ADDRESS);
  assign hit_table_command = aligned & (word == WORD_TABLE_COMMAND);
  assign hit_table_data = aligned & (word[9:3] == WORD_TABLE_DATA);
  assign hit_counter = aligned & (word[9:3] == WORD_COUNTER);
  assign hit_read_only = aligned & ((word == WORD_ID) | (word == WORD_CAPABILITY) | (word == WORD_STATUS) | (word == WORD_BIST_STATUS));

  assign table_unknown = (table_select_q == 2'd3);
  assign table_beyond = (table_select_q != TABLE_DESCRIPTOR) & (table_address_q[9:8] != 2'b00);
  assign command_bad = ~(wdata_q[0] ^ wdata_q[1]) | table_unknown | table_beyond;

  assign write_error = ~(&wstrb_q) | ~(hit_control | hit_irq_status | hit_irq_enable | hit_table_select | hit_table_address | hit_table_command | hit_table_data | hit_counter | hit_read_only) | (hit_table_command & command_bad);
  assign core_command = hit_irq_status | hit_counter | hit_table_command;
  assign write_local = write_pending_q & (&wstrb_q);
  assign table_read = (command_kind_q == COMMAND_TABLE) & ~wdata_q[0];

  // transfer sequence
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      write_pending_q <= 1'b0;
      read_pending_q <= 1'b0;
      request_q <= 1'b0;
      ack_seen_q <= 1'b0;
      error_seen_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_q <= RESPONSE_OKAY;
    end else begin
      // a write wins over a read offered in the same cycle
      if (slave_idle && core_rst_n && sequencer_idle) begin
        if (axil_awvalid && axil_wvalid) begin
          write_ready_q <= 1'b1;
        end else if (axil_arvalid) begin
          read_ready_q <= 1'b1;
        end
      end

      if (write_ready_q) begin
        write_ready_q <= 1'b0;
        write_pending_q <= write_accept;
      end

      if (read_ready_q) begin
        read_ready_q <= 1'b0;
        read_pending_q <= read_accept;
      end

      if (write_pending_q) begin
        write_pending_q <= 1'b0;
        if (!write_error && core_command && core_rst_n) begin
          request_q <= 1'b1;
        end else begin
          bvalid_q <= 1'b1;
          bresp_q <= (write_error || core_command) ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end
      end

      // the acknowledge is registered before use, so the crossing ends in flip-flops
      ack_seen_q <= request_q & command_ack & ~ack_seen_q;
      error_seen_q <= command_error;

      // an access caught by a core reset completes with slverr
      if (request_q && (ack_seen_q || !core_rst_n)) begin
        request_q <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_q <= (error_seen_q || !core_rst_n) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end

      if (bvalid_q && axil_bready) begin
        bvalid_q <= 1'b0;
      end

      if (read_pending_q) begin
        read_pending_q <= 1'b0;
        rvalid_q <= 1'b1;
      end

      if (rvalid_q && axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // command payload, held while the request is high
  always_ff @(posedge cfg_clk) begin
    if (write_pending_q) begin
      if (hit_counter) begin
        command_kind_q <= COMMAND_COUNTER_CLEAR;
      end else if (hit_irq_status) begin
        command_kind_q <= COMMAND_IRQ_CLEAR;
      end else begin
        command_kind_q <= COMMAND_TABLE;
      end
    end
  end

  assign command_request = request_q;
  assign command_kind = command_kind_q;
  assign command_write = wdata_q[0];
  assign command_table = table_select_q;
  assign command_address = table_address_q;
  assign command_wdata = table_data_q;
  assign command_counter = word[2:0];
  assign command_irq_mask = wdata_q[5:0];

  // control and table registers
  logic read_capture;

  assign read_capture = request_q & ack_seen_q & ~error_seen_q & table_read;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      check_en_q <= 1'b0;
      irq_enable_q <= '0;
      table_select_q <= '0;
      table_address_q <= '0;
    end else begin
      if (bist_running) begin
        check_en_q <= 1'b0;
      end else if (write_local && hit_control) begin
        check_en_q <= wdata_q[0];
      end
      if (write_local && hit_irq_enable) begin
        irq_enable_q <= wdata_q[5:0];
      end
      if (write_local && hit_table_select) begin
        table_select_q <= wdata_q[1:0];
      end
      if (write_local && hit_table_address) begin
        table_address_q <= wdata_q[9:0];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_table_data
    always_ff @(posedge cfg_clk) begin
      if (!cfg_rst_n) begin
        table_data_q[i] <= '0;
      end else if (read_capture) begin
        table_data_q[i] <= command_rdata[32*i +: 32];
      end else if (write_local && hit_table_data && word[2:0] == 3'(i)) begin
        table_data_q[i] <= wdata_q;
      end
    end
  end

  assign check_en = check_en_q;

  // read data, registered here because core-side levels arrive on one core period
  logic [31:0] read_value;
  logic        read_listed;
  logic        read_core;

  always_comb begin
    read_value = '0;
    read_listed = aligned;
    read_core = 1'b0;
    case (word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CAPABILITY:    read_value = CAPABILITY_VALUE;
      WORD_CONTROL:       read_value[0] = check_en_q;
      WORD_STATUS: begin
        read_value[4:0] = {|bist_fail_bits, bist_status_done, bist_running, table_waiting, check_active};
        read_core = 1'b1;
      end
      WORD_IRQ_STATUS: begin
        read_value[5:0] = irq_status;
        read_core = 1'b1;
      end
      WORD_IRQ_ENABLE:    read_value[5:0] = irq_enable_q;
      WORD_BIST_STATUS: begin
        read_value = {15'b0, bist_status_done, 5'b0, bist_fail_bits};
        read_core = 1'b1;
      end
      WORD_TABLE_SELECT:  read_value[1:0] = table_select_q;
      WORD_TABLE_ADDRESS: read_value[9:0] = table_address_q;
      WORD_TABLE_COMMAND: read_value = '0;
      default: begin
        if (word[9:3] == WORD_TABLE_DATA) begin
          read_value = table_data_q[word[2:0]];
        end else if (word[9:3] == WORD_COUNTER) begin
          read_value = counter_value[word[2:0]];
          read_core = 1'b1;
        end else begin
          read_listed = 1'b0;
        end
      end
    endcase
    if (!aligned) begin
      read_value = '0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_pending_q) begin
      rdata_q <= read_value;
    end
  end

  // a read of a core-side register that takes its value while core_rst_n is
  // low was caught by the core reset, and completes with slverr
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      rresp_q <= RESPONSE_OKAY;
    end else if (read_pending_q) begin
      rresp_q <= (read_listed && !(read_core && !core_rst_n)) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable_q);
    end
  end

  assign axil_bvalid = bvalid_q;
  assign axil_bresp = bresp_q;
  assign axil_rvalid = rvalid_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = rresp_q;
  assign irq = irq_q;

endmodule
