// behaviour of the few kit cells that the RTL instantiates, for the project's own simulations
module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    assign GCLK = CLK & enable_latched;
endmodule

module INVx1_ASAP7_75t_L (input A, output Y);
    assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_L (input A, output Y);
    assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_L (input A, output Y);
    assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_L (input A, output Y);
    assign Y = ~A;
endmodule

module BUFx2_ASAP7_75t_L (input A, output Y);
    assign Y = A;
endmodule

module BUFx3_ASAP7_75t_L (input A, output Y);
    assign Y = A;
endmodule

module BUFx4_ASAP7_75t_L (input A, output Y);
    assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_L (input A, output Y);
    assign Y = A;
endmodule

module HB1xp67_ASAP7_75t_L (input A, output Y);
    assign Y = A;
endmodule

module AO22x2_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output reg QN);
    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule
