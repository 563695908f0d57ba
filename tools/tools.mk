# Tool set-up
