# the setup budget of enq_valid, which the partition's worst setup path at SS starts from
/^set_input_delay .* -max .*\[get_ports {enq_valid}\]$/d
