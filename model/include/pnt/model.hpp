// Everything a testbench needs to compare the RTL units with the model
#pragma once

#include "pnt/datapath.hpp"
#include "pnt/estimator.hpp"
#include "pnt/final_path.hpp"
#include "pnt/loop_parameters.hpp"
#include "pnt/parameter_queue.hpp"
#include "pnt/quality.hpp"
#include "pnt/receiver.hpp"
#include "pnt/smoother.hpp"
#include "pnt/tentative_path.hpp"
