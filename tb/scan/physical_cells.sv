// Well taps carry no signal pins and no Liberty function.
module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_R;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule
