// ===========================================================================
// revision_cells.sv -- metal revision field tie cell wrapper
// ===========================================================================

// Each bit has a tie cell of its own and the opposite tie cell beside it,
// unconnected, so that a change of the metal layers alone can rewrite any
// bit. The cells and their nets are kept through synthesis and layout.
module revision_cells (
  output logic [7:0] revision
);

  (* keep *) logic [7:0] level;

  // Revision 0x01
  (* keep *) sg13g2_tiehi u_drive_0    (.L_HI (level[0]));
  (* keep *) sg13g2_tielo u_opposite_0 (.L_LO ());
  (* keep *) sg13g2_tielo u_drive_1    (.L_LO (level[1]));
  (* keep *) sg13g2_tiehi u_opposite_1 (.L_HI ());
  (* keep *) sg13g2_tielo u_drive_2    (.L_LO (level[2]));
  (* keep *) sg13g2_tiehi u_opposite_2 (.L_HI ());
  (* keep *) sg13g2_tielo u_drive_3    (.L_LO (level[3]));
  (* keep *) sg13g2_tiehi u_opposite_3 (.L_HI ());
  (* keep *) sg13g2_tielo u_drive_4    (.L_LO (level[4]));
  (* keep *) sg13g2_tiehi u_opposite_4 (.L_HI ());
  (* keep *) sg13g2_tielo u_drive_5    (.L_LO (level[5]));
  (* keep *) sg13g2_tiehi u_opposite_5 (.L_HI ());
  (* keep *) sg13g2_tielo u_drive_6    (.L_LO (level[6]));
  (* keep *) sg13g2_tiehi u_opposite_6 (.L_HI ());
  (* keep *) sg13g2_tielo u_drive_7    (.L_LO (level[7]));
  (* keep *) sg13g2_tiehi u_opposite_7 (.L_HI ());

  assign revision = level;

endmodule
