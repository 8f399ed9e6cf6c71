51b6b8b39ed8c971f2473f19e43501172af2a612610fc23ebb2d70ce843f0776  build/layout/8_eco.def
