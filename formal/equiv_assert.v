// Matched signal pair: later logic of both designs takes the original's value, and the pair is asserted equal.
module \$equiv (A, B, Y);
  input  A;
  input  B;
  output Y;

  assign Y = A;

  \$assert check (
    .A  (A == B),
    .EN (1'b1)
  );
endmodule
