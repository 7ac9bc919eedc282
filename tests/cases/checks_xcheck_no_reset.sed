# Takes the reset off the credit start counter of the receive buffer
/delay_count <= '0;/d
