"""Reference model of the replay appliance: formats, flows, cases, prediction and checking."""
