# Fails the macro views, because a clock pin gains a pulse width, a time that the generator does not scale.
/min_period/a\        min_pulse_width_high : 0.060 ;
