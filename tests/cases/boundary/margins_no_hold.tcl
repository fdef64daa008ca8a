set eco_setup_margin 10
