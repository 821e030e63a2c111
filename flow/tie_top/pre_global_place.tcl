# The ADC buses run straight up from their pins to the lanes' pins, about 30 um, which the
# ADCs' own drivers carry. They stay unbuffered, so that a live bus in front of a disarmed
# lane draws no power from the top's cells.
set_dont_touch [get_nets adc_data*]
utl::report "adc buses: [llength [get_nets adc_data*]] nets left unbuffered"
