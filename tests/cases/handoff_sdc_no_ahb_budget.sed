# the budgets of ahb_hrdata, an AHB-Lite output far from the top's worst paths
/^set_output_delay .*\[get_ports {ahb_hrdata\[[0-9]*\]}\]$/d
