s/^library (rseq_slice_slow)/library (rseq_slice_fast)/
s/nom_temperature\( *\): 100\.0;/nom_temperature\1: 0.0;/
s/nom_voltage\( *\): 0\.63;/nom_voltage\1: 0.77;/
