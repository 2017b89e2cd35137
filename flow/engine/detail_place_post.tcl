# Engine placement wrap-up

# Tie the port and repair buffers that placement added to the supplies
global_connect
