s/^set_output_delay 650\.0000 \(.* -max .*\[get_ports {rast_valid}\]\)$/set_output_delay 800.0000 \1/
