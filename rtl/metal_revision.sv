// Metal revision of the ID register, a pair of tie cells for each bit.
module metal_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Both cells of a bit are always built, and the revision picks the one that
  // drives it, so that raising the revision moves one pin in metal.
  (* keep *) logic [7:0] high;
  (* keep *) logic [7:0] low;

  (* keep *) TIEHIx1_ASAP7_75t_R u_high_0 (.H (high[0]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_0 (.L (low[0]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high_1 (.H (high[1]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_1 (.L (low[1]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high_2 (.H (high[2]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_2 (.L (low[2]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high_3 (.H (high[3]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_3 (.L (low[3]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high_4 (.H (high[4]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_4 (.L (low[4]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high_5 (.H (high[5]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_5 (.L (low[5]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high_6 (.H (high[6]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_6 (.L (low[6]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high_7 (.H (high[7]));
  (* keep *) TIELOx1_ASAP7_75t_R u_low_7 (.L (low[7]));

  for (genvar index = 0; index < 8; index++) begin : gen_select
    assign revision[index] = REVISION[index] ? high[index] : low[index];
  end

endmodule
