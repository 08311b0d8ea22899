`timescale 1ns/1ps

module pickaxe_apb_master
  import pickaxe_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int PREADY_TIMEOUT = 3000;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write_data;

    @(posedge pclk);
    penable <= 1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > PREADY_TIMEOUT) begin
        fail($sformatf("APB access of offset %h (write %0d) waited %0d pclk cycles for pready", address, write,
                       waited));
      end
    end while (!(pready && presetn));
    read_data = prdata;
    error = pslverr;
    psel <= 0;
    penable <= 0;
    pwrite <= 0;
  endtask

endmodule
