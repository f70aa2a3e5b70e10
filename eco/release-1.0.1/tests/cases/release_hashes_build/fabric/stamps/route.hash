stand-in for a stage hash of the top's detailed route, changed since its record
