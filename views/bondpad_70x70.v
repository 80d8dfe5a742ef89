// Bond pad, a layout cell with no function
module bondpad_70x70 (pad);
  input pad;
endmodule
