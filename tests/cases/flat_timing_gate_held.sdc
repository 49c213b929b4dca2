# the export beat gate's test enable held at 1 on the pin itself, where the
# script leaves the constant alone. The timer then passes no rising edge
# through the gate, so the registers behind it and the export outputs go
# untimed, and the flat timing check must fail.
set beat_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_export.u_beat_gate*]
set_case_analysis 1 [get_pins -of_objects $beat_gate -filter "lib_pin_name == SE"]
