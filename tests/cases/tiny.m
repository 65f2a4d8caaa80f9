-- tiny.m   bad input of make model-breaks (test-model-breaks)
-- BREAK_NOTHING changes nothing that a check sees, so it gives no
-- counterexample; BREAK_UNLISTED has no case file; the case file
-- model_tiny_BREAK_GONE.sed names a flag that the model does not have.

const
  BREAK_NOTHING:  false;   -- has a case file and no effect
  BREAK_UNLISTED: false;   -- has no case file

type
  Value: 0..3;

var
  x: Value;

startstate
begin
  x := 0;
end;

rule "step"
  BREAK_NOTHING | !BREAK_NOTHING | BREAK_UNLISTED
==>
begin
  x := (x + 1) % 4;
end;

invariant "x in range"
  x <= 3;
