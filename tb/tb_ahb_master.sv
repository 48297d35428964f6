// ----------------------------------------------------------------------
// tb_ahb_master.sv
// AHB-Lite master of the testbench
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int unsigned errors;
  int unsigned transfers;

  initial begin
    errors    = 0;
    transfers = 0;
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = IDLE;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    hburst    = 3'b000;
    hprot     = 4'b0011;
    hwdata    = '0;
  end

  // Single slave: the bus ready is the slave's own
  assign hready = hreadyout;

  // ====================================================================
  // Transfer queue
  // ====================================================================

  // Every task starts and ends a short skew after a rising edge of hclk, so
  // a caller can place an address phase in a chosen cycle. The responses
  // are sampled at the falling edge inside their data phase.
  localparam real SKEW_NS = 0.1;

  logic [11:0] queue_address [$];
  logic        queue_write   [$];
  logic [31:0] queue_data    [$];
  logic [31:0] read_data     [$];

  task automatic next_cycle();
    @(posedge hclk);
    #(SKEW_NS);
  endtask

  task automatic wait_ready();
    @(negedge hclk);
    while (hreadyout !== 1'b1) begin
      $display("BENCH ERROR %0t ns: AHB hreadyout is %b, the slave has no wait states", $realtime, hreadyout);
      errors++;
      @(negedge hclk);
    end
  endtask

  task automatic check_response(input logic [11:0] address);
    if (hresp !== 1'b0) begin
      $display("BENCH ERROR %0t ns: AHB hresp is %b at address 0x%03h, expected OKAY", $realtime, hresp, address);
      errors++;
    end
  endtask

  // Pipelined: the address phase of transfer i overlaps the data phase of i-1
  task automatic run_queue();
    int          count;
    logic [11:0] previous_address;
    logic        previous_write;
    logic        previous_valid;

    count          = queue_address.size();
    previous_valid = 1'b0;
    read_data.delete();

    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        hsel   = 1'b1;
        htrans = NONSEQ;
        haddr  = queue_address[i];
        hwrite = queue_write[i];
        hsize  = 3'b010;
      end else begin
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
      end

      // Write data arrive at the end of their 1.25 ns input budget, at the
      // falling edge, and hold the inverted word until then. A register
      // that took them before the rising edge would store the wrong word.
      if (previous_valid && previous_write) begin
        hwdata = ~queue_data[i-1];
      end

      wait_ready();

      if (previous_valid && previous_write) begin
        hwdata <= queue_data[i-1];
      end

      if (previous_valid) begin
        check_response(previous_address);
        if (!previous_write) begin
          read_data.push_back(hrdata);
        end
        transfers++;
      end

      next_cycle();

      if (i < count) begin
        previous_address = queue_address[i];
        previous_write   = queue_write[i];
        previous_valid   = 1'b1;
      end
    end

    queue_address.delete();
    queue_write.delete();
    queue_data.delete();
  endtask

  // ====================================================================
  // Host tasks
  // ====================================================================

  task automatic push_write(input logic [11:0] address, input logic [31:0] data);
    queue_address.push_back(address);
    queue_write.push_back(1'b1);
    queue_data.push_back(data);
  endtask

  task automatic push_read(input logic [11:0] address);
    queue_address.push_back(address);
    queue_write.push_back(1'b0);
    queue_data.push_back(32'h0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    push_write(address, data);
    run_queue();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    push_read(address);
    run_queue();
    data = read_data[0];
  endtask

  // Write then read back in consecutive transfers
  task automatic write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] readback);
    push_write(address, data);
    push_read(address);
    run_queue();
    readback = read_data[0];
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

endmodule
