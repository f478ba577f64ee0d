# Hand-off views of the routed block
