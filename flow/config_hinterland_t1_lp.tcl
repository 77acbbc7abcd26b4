# Low-power top settings
