# Settings that check_floorplan.py must refuse: signals allowed onto M8
set signal_layer_max M8
