// AHB-Lite register bank
module mcd_regs (
  input  logic             clk_fabric,
  input  logic             ahb_hresetn,
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_irq,
  output logic [10:0]      control_vlimit,
  output logic [15:0]      control_timeout,
  output logic             control_write,
  output logic             command_flush,
  output logic             command_clear,
  input  logic [7:0][31:0] shadow_counters,
  input  logic [3:0]       error_events,
  input  logic             idle_event,
  input  logic             status_busy,
  input  logic             status_core_reset,
  input  logic             status_pending
);

  localparam logic [31:0] IDENTIFIER = 32'h4D43_4431;
  localparam logic [10:0] VLIMIT_RESET = 11'd512;
  localparam logic [15:0] TIMEOUT_RESET = 16'd256;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_CMD = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_EN = 10'h004;

  logic        transfer;
  logic        word_transfer;
  logic        wrong_size;
  logic [9:0]  word;
  logic        write_ctrl;
  logic        write_cmd;
  logic        write_status;
  logic        write_irq_enable;
  logic        vlimit_legal;
  logic [10:0] vlimit_next;
  logic [15:0] timeout_next;
  logic [3:0]  errors;
  logic [3:0]  errors_next;
  logic        done;
  logic        done_next;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_enable_next;
  logic        pending_next;
  logic        control_write_next;
  logic        command_flush_next;
  logic        command_clear_next;
  logic [31:0] read_data;
  logic        unused_inputs;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_transfer = transfer && ahb_hsize == 3'b010;
  assign wrong_size = transfer && ahb_hsize != 3'b010;
  assign word = ahb_haddr[11:2];

  // Register the write selects for the data phase
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      write_ctrl <= 1'b0;
      write_cmd <= 1'b0;
      write_status <= 1'b0;
      write_irq_enable <= 1'b0;
    end else begin
      write_ctrl <= word_transfer && ahb_hwrite && word == WORD_CTRL;
      write_cmd <= word_transfer && ahb_hwrite && word == WORD_CMD;
      write_status <= word_transfer && ahb_hwrite && word == WORD_STATUS;
      write_irq_enable <= word_transfer && ahb_hwrite && word == WORD_IRQ_EN;
    end
  end

  // Answer with OKAY, or ERROR in two cycles for a wrong size
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (wrong_size) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // Work out the values after this cycle's write
  assign vlimit_legal = ahb_hwdata[10:0] >= 11'd3 && ahb_hwdata[10:0] <= 11'd1024;
  assign vlimit_next = write_ctrl && vlimit_legal ? ahb_hwdata[10:0] : control_vlimit;
  assign timeout_next = write_ctrl ? ahb_hwdata[31:16] : control_timeout;
  assign errors_next = (errors & ~(write_status ? ahb_hwdata[3:0] : 4'b0)) | error_events;
  assign done_next = (done && !(write_status && ahb_hwdata[4])) || idle_event;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[4:0] : irq_enable;
  assign control_write_next = write_ctrl;
  assign command_flush_next = write_cmd && ahb_hwdata[0];
  assign command_clear_next = write_cmd && ahb_hwdata[1];

  // A write or command still on its way to the crossing counts as pending
  assign pending_next = status_pending
                     || control_write
                     || command_flush
                     || command_clear
                     || control_write_next
                     || command_flush_next
                     || command_clear_next;

  // Update the registers
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      control_vlimit <= VLIMIT_RESET;
      control_timeout <= TIMEOUT_RESET;
      errors <= '0;
      done <= 1'b0;
      irq_enable <= '0;
      control_write <= 1'b0;
      command_flush <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      control_vlimit <= vlimit_next;
      control_timeout <= timeout_next;
      errors <= errors_next;
      done <= done_next;
      irq_enable <= irq_enable_next;
      control_write <= control_write_next;
      command_flush <= command_flush_next;
      command_clear <= command_clear_next;
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    if (word[9:3] == 7'd1) begin
      read_data = shadow_counters[word[2:0]];
    end else begin
      case (word)
        WORD_ID: read_data = IDENTIFIER;
        WORD_CTRL: read_data = {timeout_next, 5'b0, vlimit_next};
        WORD_STATUS: read_data = {21'b0, pending_next, status_core_reset, status_busy, 3'b0, done_next, errors_next};
        WORD_IRQ_EN: read_data = {27'b0, irq_enable_next};
        default: read_data = '0;
      endcase
    end
  end

  // Leave out the byte address, the burst flag and the reserved CTRL bits
  assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[15:11]};

  // Register the read data and the interrupt
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
      ahb_irq <= 1'b0;
    end else begin
      ahb_hrdata <= word_transfer && !ahb_hwrite ? read_data : '0;
      ahb_irq <= |({done, errors} & irq_enable);
    end
  end

endmodule
