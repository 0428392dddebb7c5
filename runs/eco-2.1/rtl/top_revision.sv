module top_revision (
  output logic [15:0] revision
);

  // The metal-only ECO's trial reads 0x0202. Each bit comes from a kit tie
  // cell that synthesis keeps, and the layout puts the opposite tie beside it,
  // so a metal-only change sets any value by moving the bit's read pins to the
  // other tie.

  TIELOx1_ASAP7_75t_R bit_0_tie (.L (revision[0]));
  TIEHIx1_ASAP7_75t_R bit_1_tie (.H (revision[1]));
  TIELOx1_ASAP7_75t_R bit_2_tie (.L (revision[2]));
  TIELOx1_ASAP7_75t_R bit_3_tie (.L (revision[3]));
  TIELOx1_ASAP7_75t_R bit_4_tie (.L (revision[4]));
  TIELOx1_ASAP7_75t_R bit_5_tie (.L (revision[5]));
  TIELOx1_ASAP7_75t_R bit_6_tie (.L (revision[6]));
  TIELOx1_ASAP7_75t_R bit_7_tie (.L (revision[7]));
  TIELOx1_ASAP7_75t_R bit_8_tie (.L (revision[8]));
  TIEHIx1_ASAP7_75t_R bit_9_tie (.H (revision[9]));
  TIELOx1_ASAP7_75t_R bit_10_tie (.L (revision[10]));
  TIELOx1_ASAP7_75t_R bit_11_tie (.L (revision[11]));
  TIELOx1_ASAP7_75t_R bit_12_tie (.L (revision[12]));
  TIELOx1_ASAP7_75t_R bit_13_tie (.L (revision[13]));
  TIELOx1_ASAP7_75t_R bit_14_tie (.L (revision[14]));
  TIELOx1_ASAP7_75t_R bit_15_tie (.L (revision[15]));

endmodule
