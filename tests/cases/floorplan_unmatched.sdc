# Functional constraints with a misspelled port

source $::env(MCA_SDC)

# Misspelled descriptor valid
set_input_delay -clock core_clk 400 [get_ports in_vaild]
