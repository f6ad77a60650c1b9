// Bond pad placed on every pad cell by the floorplan; it has no function
module bondpad_70x70 (
  inout wire pad
);
endmodule
